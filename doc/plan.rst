Luffa-GUE implementation plan
=============================

Luffa-GUE is the graph-update engine of one compute tile of the graph
analytics accelerator, which carries 32 of them. It applies a stream of
vertex updates to a 4,096-vertex slice of the graph held in on-chip SRAM.
Updates arrive four per beat, each gets a 12-bit sequence number, and each is
hashed to one of four identical lanes. A lane issues one update per cycle
against its vertex store, finds conflicts through an owner-tag array, and
parks an update that meets an owned line in its conflict queue until the
owner retires. Everything that sees more than one lane sits in the top:
ingress and numbering, the crossbar, the spill buffer, the retire bitmap,
the egress merge and the fabric load/drain port.

We build it on ASAP7 as two levels. The lane partition ``gue_lane`` is
hardened once and placed four times as ``u_lane0`` to ``u_lane3``, and the
top ``gue_top`` holds the rest. The ports, registers and the outcome of
colliding requests are specified in *Interface of Luffa-GUE*. This note
covers how the engine is built, and derives its sizes and margins.

No run has been made yet. Every size, timing and power figure below is
planned or estimated from the arithmetic shown, and figures that rest on the
typical-only SRAM views stay estimates until the macros have better views.

Lane
----

Pipeline
~~~~~~~~

===== =====================================================================
Stage Work
===== =====================================================================
S0    Select one operation: the oldest woken replay, else a fabric access,
      else a fresh update that has a queue credit and a changed-ID entry
S1    Read the owner-tag row and the vertex-store line
S2    Tag select, liveness match and bypass. A fresh update then claims the
      tag and applies, or claims the tag and enters the conflict queue
S3-S5 Update unit: FP32 add, integer add or unsigned minimum, three stages
S6    Masked 32-bit write-back into the line. Retire: wake-up match, retire
      event to the top, changed ID to the changed-ID buffer
===== =====================================================================

Every lane port is registered inside the lane at the pin, in both
directions. A path between the top and a lane is thus one
register-to-register hop. The update and access inputs are flow-controlled
by credits (eight-entry update buffer, four-entry access buffer), and the
lane has no ready wires.

Owner-tag protocol
~~~~~~~~~~~~~~~~~~

The owner tag of a line holds ``{valid, seq}`` of the youngest update that
has issued to the line. Tags are not cleared. Each fresh update costs
one tag write, and the array's single write port keeps up with one update
per cycle. A tag is live while the update that wrote it is pending.

- An update is pending from its selection in S0 until its write-back is
  visible to a read in S1, which is through S6 and the cycle after S6.
- A fresh update in S2 decides liveness by matching the tag's sequence
  number and line against the older pending updates of the lane: a replay
  in S0 or S1, the updates in S3 to S6 and in the cycle after S6, and the
  valid queue entries.
- A replay stays in the match until its write-back is visible, although its
  queue entry and credit are freed at selection. Otherwise a fresh update of
  its line could find the tag dead and overtake it.
- The reader itself and younger updates never count. A sequence number
  reused after the 12-bit wrap can then cause at most a false wait, and two
  updates cannot wait on each other.
- A write takes effect at the clock edge and is seen by a read in the next
  cycle, and the RTL does not use a macro's value for a read of the row being
  written. The S2 check therefore also compares against the tag claim of
  the update one stage ahead (bypass). Vertex data needs no bypass, because
  a writer stays pending in the cycle after S6 and a same-line reader in
  that window goes stale.
- A fresh update whose tag is live is stale. It enters the queue waiting on
  that sequence number (its predecessor). Live or not, it writes its own
  sequence number into the tag.
- When an update retires in S6, the queue entry waiting on its sequence
  number and line becomes ready. There is at most one, because each update
  claims the tag in turn.
- A stale update whose predecessor retires in the cycle in which it enters
  the queue, or in the cycle before, enters ready. The wake-up match of that
  retire ran before the entry existed.
- Ready entries replay oldest first. A replay skips the liveness check and
  does not write the tag. It re-reads the line in S1, which sees the
  predecessor's write-back, and applies, because all older updates of its
  line has retired.

Credits
~~~~~~~

A fresh update issues only with a queue credit and a changed-ID entry. The
queue credit is taken at issue and returned in S2 when the update is not
stale, or when its replay is selected. The queue therefore cannot overflow,
and a full queue stops fresh issue while replays and accesses go on.

The changed-ID entry is reserved at fresh issue and released when the
update retires without changing its value, or when its ID leaves the
buffer. The buffer holds ``CQ_DEPTH + 16`` entries of a 12-bit local index
(40 at depth 24), one for every update that the lane can have accepted: the
queue, six in S1 to S6, and ten already past the top's credit check (the
top's output register, the lane's input register and the eight-entry update
buffer). A fresh update therefore waits for an entry only while changed IDs
wait to leave, and holding ``egr_ready`` low stops fresh issue and loses
nothing.

Conflict queue and age matrix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue holds ``CQ_DEPTH`` entries (16 to 32, planned 24). An entry is 80
bits (vertex 32, contribution 32, sequence number 12, flags 4), plus the
12-bit predecessor and the line used by the wake-up match.

Age is kept in a ``CQ_DEPTH`` x ``CQ_DEPTH`` matrix, of which only the
upper triangle is stored (276 flip-flops at depth 24). When an entry is
written, it is marked younger than every valid entry. The oldest ready entry
is the ready entry with no older ready entry. Wake-up match and select work
in the retire cycle. A woken entry is selected in the same cycle and reads
the tag in the next.

The replay loop is the lane's hardest path: the retiring number from S6,
the predecessor compares, the age-matrix select and the 80-bit entry mux
into the S1 register, all in one cycle. It is built and timed first, and it
must fit the usable 1,080 ps (see Timing budget).

Fabric accesses in the lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access takes an issue slot. S0 holds an update whose line has an access
between S1 and its visible write-back, and holds an access whose line has an
update, fresh or replayed, in that window. Each access is thus atomic and
falls between two updates of its line. A load writes its 32-bit slot in S6
with a masked write. A drain returns the slot's value on ``acc_rsp`` in
access order. Accesses claim no tag and send no changed ID.

Memories
--------

============= ================== ===== ============= ==========================
Use           Macro              Count Wrapper       Organisation
============= ================== ===== ============= ==========================
Vertex store  fakeregfile_128x64 4x4   gue_rf128x64  bank ``line[1:0]``, row
                                                     ``line[8:2]``
Owner tags    fakeregfile_128x64 1x4   gue_rf128x64  row ``line[8:2]``, tag
                                                     field ``line[1:0]``
Spill buffer  fakeram_256x64     2     gue_spill_ram 256 x 128 bits, one port
Retire bitmap fakeregfile_64x64  4     gue_rf64x64   bank = lane, word
                                                     ``seq[11:6]``
============= ================== ===== ============= ==========================

That is 26 macros, 20 in the lanes and 6 at the top. A vertex-store row
holds one line, slot 0 in bits 31:0. A tag field is 16 bits written by mask,
with the valid bit in bit 15 and the sequence number in bits 11:0. The spill
pair stands side by side as one array with four 64-entry lane regions. The
register files are 1R1W with a bit mask, 8.36 x 33.6 um (128x64) and
8.36 x 28.0 um (64x64), with all signal pins on one long edge. The 256x64
RAM is 16.72 x 42.0 um. The kit's behavioural models of these macros are
not correct, and we simulate with models written for the project. The
kit's views are typical only, and all macro arcs carry the 10% derate.

Top
---

Ingress and numbering
~~~~~~~~~~~~~~~~~~~~~

A beat is registered at the west edge of the band. An update belongs to the
engine when its vertex bits 31:12 equal ``VERTEX_BASE``. Those get the next
sequence numbers in slot order, up to four per beat. Others are dropped,
counted, and take no number, because a numbered update must retire.

The sequence window is 4,096 numbers. Ingress holds a beat that would bring
the numbers not yet retired to 4,032 or more, counted from the start of the
retire bitmap's head word. The newest number then stays at least one 64-bit
word short of the head word. A word's flags are then cleared well before a
retire of its next pass can reach it.

Hash, crossbar and skid buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane is the XOR fold of the 2-bit groups of the local index. Each slot
goes to its lane's skid buffer, which takes up to four writes a cycle and
gives the lane one update a cycle. A skid buffer has eight entries and sends
only with an update credit. Four consecutive vertices aligned on a multiple
of four land in four lanes, which spreads a sequential stream evenly.

Spill buffer
~~~~~~~~~~~~

When a lane's queue is full it stops taking fresh updates, its credits run
out and its skid buffer fills. Later updates for that lane go to the lane's
64-entry region of the spill buffer, in order, at one write per cycle.

- The two macros form one single-port array with one access per cycle,
  and refill reads have priority over spill writes.
- Once the lane takes updates again it refills from its region first, and
  beats that carry updates for that lane wait until the region is empty.
  Per-lane order holds, and the region drains in at most 64 cycles while the
  lane takes one update per cycle.
- A beat that needs two spill writes, or a write to a full region, stalls
  ingress.

The worst-case stall is therefore 64 cycles beyond the time the lane needs
to replay its queue. The queue depth sets the backlog held before spilling,
not the conflict-free throughput. For one hot vertex the lane itself is the
limit. Each replay of a same-line chain waits for its predecessor's S6, so
the chain moves at one update per six cycles, and a full backlog of about
100 updates (queue, update buffer, skid and region) takes about 600 cycles
(estimate).

Retire bitmap
~~~~~~~~~~~~~

The bitmap holds one bit per sequence number, in one bank per lane, so four
retires a cycle land on four write ports. Each lane retires at most one
update per cycle, and each bank takes at most one masked write per cycle.

A bank word that is left over from the previous pass must read as zero. We
keep a written flag per word and bank (256 flip-flops, reset to zero).

- A bank word whose flag is clear reads as zero.
- The first write to a word with a clear flag writes the whole word, with
  only the new bit set, and sets the flag.
- The head pointer reads its word from all four banks each cycle. When the
  OR of the four is all ones, the head moves on and the four flags of the
  word it leaves are cleared.
- A bank read that meets a write to the same row is ignored, and the head
  reads again in the next cycle. Once the word's last number has retired
  nothing more is written to it, and the head cannot stall.

A one-bit pass marker per word and bank would not do. After two wraps its
parity matches again, a bank word written two passes ago and not since reads
as valid, and the head passes numbers that are still pending. With the
written flags no clear write is needed, so four retires a cycle are
sustained across wraps, and the bitmap needs no initialisation after reset.

Outstanding count and fences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A counter holds the numbered updates not yet retired. It adds up to four
and subtracts up to four each cycle. A configuration packet is a fence. It
waits until

- the outstanding count is zero,
- every lane reports ``sts_idle``,
- every changed-ID path is empty: the lanes' ``chg`` pin registers, the
  top's per-lane buffers and the egress merge.

Then it reads or writes its register and sends the reply on egress, and no
beat after it is accepted until the reply has left. Waiting for the
changed-ID paths keeps a change of ``VERTEX_BASE`` from altering IDs still on
their way out, and keeps the reply behind them. Fences do not wait for
fabric accesses.

Egress merge
~~~~~~~~~~~~

Each lane has a four-entry changed-ID buffer at the top, fed by
``chg_valid`` with credits. Each cycle the merge forms one beat with slot k
from lane k's buffer, and adds ``VERTEX_BASE`` to the 12-bit index.
Replies are sent only when no ID is waiting.

Four credits sustain one ID per lane per cycle only if a credit returns
within four cycles of its use: the lane's pin register, the top's buffer,
the top's credit register and the lane's input register. Each of these must
stay one register stage. A fifth stage would limit each lane to four
changed IDs in five cycles, and with it the throughput of a workload whose
updates change their values.

Fabric port
~~~~~~~~~~~

The port runs on ``fab_clk`` and reaches the core through two asynchronous
FIFOs of eight entries with Gray-coded pointers, one for requests and one
for responses. The core side sends an access to all four lanes in one cycle
(vertex ``4g+k`` goes to lane ``k ^ fold(g)``, where ``fold(g)`` is the
XOR of the five 2-bit groups of ``g``), collects the four lane
responses, which come in order per lane, and forms one 128-bit response. It
keeps no more accesses in flight than the response FIFO has room for, to
avoid a lane response with no place to go.

A load's response is sent once its write is visible in all four lanes.
Software that needs updates to follow a load must collect the load's
response before it sends them, because a fence does not wait for the port.

Reset handshake:

- After a core reset the fabric side learns of it through a synchronizer
  within three ``fab_clk`` edges, closes the port and clears its FIFO ends.
  Accesses accepted before are dropped without a response.
- After a fabric reset alone the core side learns of it through a
  synchronizer and clears its FIFO ends. Accesses already in the lanes
  finish and their responses are discarded. The port reopens only once the
  core side has reported, through a synchronizer, that nothing is in
  flight, so an old drain response cannot answer a new request.

Clocks and resets
-----------------

``core_clk`` enters at the middle of the south edge. The top's tree drives
the four lane clock pins and the band's registers, balanced against each
lane's insertion delay. ``fab_clk`` drives only the fabric side of the
port. The two are asynchronous, and each crossing is a two-flop
synchronizer (``gue_sync``) or a Gray pointer through one.

Both resets are asserted asynchronously and released through a reset
synchronizer (``gue_rst_sync``) in their domain. The lanes get a
synchronous reset from the top's synchronizer. Flip-flops otherwise use
synchronous resets, since the kit's scan flops have none.

Ready outputs are gated by reset-status flags (``gue_async_flag``) built on
the kit's LVT asynchronous flip-flop and kept out of scan.

- ``ing_ready`` and ``egr_valid`` are cleared asynchronously only by
  ``core_rst_n``, and set once the core side is out of reset and every lane
  reports ``sts_ready``.
- ``fab_req_ready`` and ``fab_rsp_valid`` are cleared asynchronously only by
  ``fab_rst_n``.
- Each reset reaches the other domain only through a synchronizer. A ready
  that dropped between two edges of a domain still running could be seen
  as taken by the sender and not by the receiver, which loses a beat or
  takes it twice.

After a core reset each lane writes all 128 tag rows invalid, then raises
``sts_ready``. Vertex values are kept.

The minimum reset length is four ``fab_clk`` periods (5.71 ns), with both
clocks running. It covers one period for the asynchronous assertion to meet
an edge, two edges through the other domain's synchronizer, and one edge
for the FIFO pointer clear. In ``core_clk`` periods it is 4.9, more than the
three edges that the core side needs.

``ing_ready`` rises about 134 cycles after ``core_rst_n`` rises (estimate,
against the specification's 140). That is two edges of the release
synchronizer, one of the lane's reset pin register, 128 cycles of tag
initialisation, one edge of the ``sts_ready`` pin register and two to
combine the lanes and set the flag.

Scan and test
-------------

Scan is full, with eight chains in each lane and eight at the top. The lane
declares ``scan_in[7:0]`` and ``scan_out[7:0]`` in its RTL, and the flow
stitches the chains. Top chain k runs through the top's own segment k and
then lane chain k of lanes 0 to 3. The fabric-domain flip-flops form their
own segment, and a lockup latch is placed where a chain passes from one
clock to the other. Each chain starts and ends in the ``core_clk`` domain.

In ``test_mode`` the reset synchronizers are bypassed and the clock gates
are open. The reset-status flags and the reset synchronizers stay out of the
chains. Shift runs at 100 MHz on both clocks. With about 4,700 flip-flops
per lane and 6,000 at the top (estimate from the register count of this
plan), a lane chain holds about 600 and a joined top chain about 3,100.

Clock gating
------------

Wide register groups get a clock gate (``gue_icg``) on their load enable:
queue entries, changed-ID and update buffer entries, skid entries, pipeline
data and FIFO storage. The wrapper holds the kit's LVT integrated clock
gate, and its test enable is ``scan_en | test_mode``.

Fixed latencies
---------------

========================================= ============== =====
Latency                                   Pipeline       Limit
========================================= ============== =====
Issue (S1 read) to vertex write-back (S6) 5 cycles       8
Retire to woken update's tag read         1 to 3 cycles  6
Wake-up match and oldest-first select     1 cycle        1
========================================= ============== =====

A woken entry is selected in the retire cycle and reads the tag in the
next, which is one cycle. An entry that enters ready is selected in the
cycle after it enters, which is two cycles after a predecessor that retires
in that S2 cycle and three after one that retires in the cycle before.
Replays come before any other issue, and each retire makes at most one
entry ready. Waiting behind older ready entries adds at most two cycles
(estimate). The worst case stays within six. The pipeline model checks the
spacings that lead to these cases.

Size
----

============================ ================ =========================
Level                        Cells (estimate) Notes
============================ ================ =========================
``gue_lane``                 24,000           placed four times
``gue_top`` own logic        17,000           band and channels
Unique logic                 41,000           lane plus top
Placed instances             about 113,000    four lanes, top, 26 macros
============================ ================ =========================

The conflict queue is most of the lane: 80-bit entries, the age matrix and
two matches, then the FP32 adder, the pipeline and the changed-ID buffer.
One queue entry costs about 270 cells (92 flip-flops, its share of the age
matrix, two 21-bit matches, the read mux and one changed-ID entry), so the
range 16 to 32 moves the lane between about 21,800 and 26,200 cells
(estimate).

The first synthesis counts the cells, and ``CQ_DEPTH`` is then set within 16
to 32 to come nearest 24,000 per lane. If the count is still off at either
end, the planned size here is corrected. No logic is added or removed to
reach a size. Chosen depth and measured count: to be filled in from the
first synthesis.

Timing budget
-------------

At SS 0.63 V 100 C the core period of 1,176 ps loses 30 ps to uncertainty
and 59 ps (5%) to on-chip variation, which leaves 1,087 ps. We plan with
1,080 ps for any register-to-register path.

The macros' typical clock-to-output of 218 ps becomes 240 ps with the 10%
derate. S2 starts at a macro output, which leaves 840 ps for tag select,
liveness match, bypass and the write enables of the tag array and the
queue.

The ports meet a register at the edge of the band, and their budgets follow
from the specification's delays (planned):

============= =============== ============================== ============
Port group    External delay  Left inside the block          After OCV
============= =============== ============================== ============
``ing_*``     470 ps input    1,176 - 470 - 30 = 676 ps      about 640 ps
``egr_*``     590 ps output   1,176 - 590 - 30 = 556 ps      about 530 ps
``fab_*``     640 ps in/out   1,428 - 640 - 30 = 758 ps      about 720 ps
Lane ports    700 ps in/out   1,176 - 700 - 30 = 446 ps      about 420 ps
============= =============== ============================== ============

The egress figure must hold the band's clock insertion delay, the
register's clock-to-output and the wire to the east edge. With a minimum
input delay of zero, hold at FF needs each input path to be at least as
long as the clock insertion to its register. Hold repair adds delay cells
on the input buses.

The lane ports are budgeted in the lane's constraints at 700 ps outside,
about 60% of the period, because the top's side carries the long wires to
the north lanes and the lane's side is a pin register next to the pin. The
flat timing check across the hierarchy confirms the joined paths.

Floorplan
---------

Lane
~~~~

The outline is derived from the cell estimate (to be redone from the first
synthesis):

- Cells about 3,300 um2 with scan (24,000 cells at about 0.14 um2).
- Macros 5 x 281 um2 = 1,405 um2.
- At 52%, (3,300 + 1,405) / 0.52 = 9,050 um2, which at 1.5:1 is
  116.5 x 77.7 um. We plan 116 x 77 um (52.7%).

The five macros stand in one row flush with the north edge, with the tag
array in the middle and two vertex banks on each side. Each is turned so
that its pin edge faces a separate channel: banks 0 and 1 and the tag
array mirrored (pins east), and banks 2 and 3 unmirrored (pins west). The
tag array and bank 2 face each other across a shared channel of twice the
width.

A macro has 212 signal pins on its 33.6 um edge. Routing them south needs
about 212 vertical tracks. Half of the M3 and M5 tracks give about 24 per
um, so a channel needs about 9 um. We plan 10 um on each pin edge (at least
6 um). The row then takes 5 x 8.36 + 5 x 10 = 91.8 um of the 116 um width,
and the rest goes to halos and the margins at the west and east edges.
Logic fills the south half and the channels, with soft blockages at the
channel mouths if global routing overflows there.

Pins sit on the south edge on M3 and M5, grouped by interface (``upd``,
``acc``, ``ret``, ``chg``, ``cfg`` and ``sts``, scan), with the clock pin at
the middle of the edge. The lane has 188 pins (116 inputs including the
clock, 72 outputs), which take about 36 um of the edge at a pitch of four
tracks. The lane routes on M1 to M6, and its power pins are on M6.

Top
~~~

The top is about 246 x 216 um (planned):

- width 2 x 116 + 10 + 2 x 2 = 246 um,
- height 50 + 2 x 77 + 10 + 2 = 216 um.

The lanes form a 2 x 2 block with 10 um channels (limit 12 um):
``u_lane0`` south-west (R0), ``u_lane1`` south-east (MY), ``u_lane2``
north-west (R0), ``u_lane3`` north-east (MY). Every lane's pins face south,
the south lanes toward the band and the north lanes toward the horizontal
channel.

A 50 um band along the south edge holds the top's logic and its six macros
in data-flow order from west to east: ingress and numbering, the crossbar
and the spill buffer in the middle, the retire-bitmap banks under their
lanes' pins, and the egress merge at the east end. The fabric port and its
FIFOs sit at the middle of the south edge. The spill macros are 42 um tall
and fit the band with their halos. The band's 12,300 um2 holds about
2,340 um2 of macros and 2,400 um2 of cells (estimate), about 38%.

============================ ===== ==== ================================
Ports                        Edge  Pins Placement
============================ ===== ==== ================================
``ing_*``                    west  263  M4 and M6, along the band
``egr_*``                    east  135  M4 and M6, along the band
``fab_*``                    south 274  middle of the edge
``core_clk``, ``core_rst_n`` south 2    middle of the edge
``scan_*``, ``test_mode``    south 18   beside the fabric port
============================ ===== ==== ================================

M7 and the crossbar buses
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip reserves one third of the M7 tracks for the tile network's
feedthroughs. We place routing blockages in evenly spaced stripes over the
whole outline (planned as 2 um stripes on a 6 um pitch), and top signals
and power vias use the other two thirds. At the 64 nm pitch the outline has
3,843 M7 tracks, of which 2,562 remain.

The buses to each north lane rise from the band, cross the south lane below
it on M7, and drop to the pins in the horizontal channel. The estimate
below counts all lane pins, including scan and the clock:

======================================= =================================
Item                                    Estimate
======================================= =================================
Nets to one north lane                  188
M7 tracks over one south lane (116 um)  1,812
Free after the reservation (2/3)        1,208
Share used by the buses                 16%
Same, if kept under the 40 um pin span  45% of 416 tracks
======================================= =================================

By track count the buses fit. The risk lies in the reserved stripes
cutting the bus into 4 um groups of 62 tracks, and in the power via stacks
that land on the lanes' M6 pins, which take a few tracks at each stack.

Power grid and IR drop
----------------------

Each level has M1 rails with M2 follow pins, and M5 and M6 straps. The
macros' M4 power pins are joined by the M5 straps that cross them. An M8
and M9 mesh covers the top and is joined to the lanes' M6 pins by via
stacks through the free M7 tracks.

Power enters on M9 from flip-chip bumps. There is one 40 um bump grid for
each rail, with the VDD and VSS grids offset by 20 um, and the M9 straps run
under the bump columns so that each 16 um pad has straps of its rail below
it. The sign-off's sources sit at points on those straps under each pad.
The outline holds about 30 bumps per rail (estimate).

The 3% static limit applies from the bump to the cell, and a lane cell sees
the top's drop to its lane's M6 pins plus the drop inside the lane, so the
limit is split between the levels:

========= ===== ==========================================
Level     Share Sources
========= ===== ==========================================
Lane      0.8%  its M6 power pins
Top       2.2%  the bump points on M9, lanes as loads
========= ===== ==========================================

Power is estimated at about 60 mW: 30 mW for the 20 lane macros at 1.5 mW,
8.4 mW for the top's macros (four at 1.5 mW, two 256x64 at 1.2 mW), and
about 20 mW of logic, to be replaced by the workload's activity. That is
about 1.1 W/mm2. A single 40 um grid shared by VDD and VSS would give each
rail one bump per 56.6 um and put the top's drop near 2.4% (estimate), over
its share. Each rail therefore has a grid of its own.

Threshold voltages
------------------

Logic is mapped to LVT, and timing repair may swap cells to SLVT up to 35%
of the cells at each level. Flip-flops, lockup latches, clock gates and
clock buffers are LVT from the first run, with their SLVT versions kept out
of synthesis, repair and clock tree synthesis. The reset-status flags and
reset synchronizers use the LVT asynchronous flip-flop.

Kit update ECO
--------------

The late kit update arrives after the frozen design is signed off. It bans
SLVT flip-flops, latches and clock gates, and the drive-1 SLVT buffers and
inverters. It raises wire capacitance by 12% on M1 to M3 and by 8% on M4 to
M7, in the router's estimates and in extraction.

- The frozen RTL and scripts stay as they are. The ECO is a script on the
  routed databases, with a script that writes the updated kit views to a
  run-time copy.
- Because sequential cells and clock gates are LVT from the first run, the
  only banned cells expected are drive-1 SLVT buffers and inverters placed
  by repair. Each is swapped for a cell of the same footprint.
- We keep the frozen design's setup slack at SS at 3% of the period
  (35 ps) or more as the ECO's reserve. On a path whose delay is about one
  third wire-driven, 10% more wire capacitance costs about 3% of its delay
  (estimate).
- One lane ECO serves all four instances. It runs once on the lane database
  against the lane's constraints, and the top ECO uses the updated lane
  timing model.
- Outlines, pins and macro placement are unchanged. The ECO's checks count
  zero banned instances at both levels and compare outlines, pins and macros
  with the frozen design.

Measured figures
----------------

Measured figures are recorded in the runs table once the first runs are
made.
