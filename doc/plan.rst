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

Both levels have been synthesized, floorplanned and placed. Clock tree
synthesis, routing, IR analysis and sign-off have not been run. Timing
figures come from placement with ideal clocks and typical-only SRAM views,
so they are estimates. The runs behind each figure are listed under
Measured figures, and power is still estimated from the arithmetic shown.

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
S3    Update unit: unpack, raw-magnitude compare and alignment
S4    Update unit: add, normalization, integer add and unsigned minimum
S5    Update unit: rounding and packing. Wake-up match against the queue
S6    Masked 32-bit write-back into the line. Retire event to the top
S7    Cycle after S6. Changed ID to the changed-ID buffer
===== =====================================================================

Every lane port is registered inside the lane at the pin, in both
directions, so a path between the top and a lane is one
register-to-register hop. The update and access inputs are flow-controlled
by credits (eight-entry update buffer, four-entry access buffer), and the
lane has no ready wires. Each buffer head is copied into its own S1
payload register whenever the buffer holds an entry, so the S0 decision
drives only the S1 valid flags.

Owner-tag protocol
~~~~~~~~~~~~~~~~~~

The owner tag of a line holds ``{valid, seq}`` of the youngest update that
has issued to the line. Tags are not cleared. Each fresh update costs
one tag write, and the array's single write port keeps up with one update
per cycle. A tag is live while the update that wrote it is pending.

- An update is pending from its selection in S0 until its write-back is
  visible to a read in S1, which is through S6 and S7.
- A fresh update in S2 decides liveness by matching the tag's sequence
  number and line against the older pending updates of the lane: the
  updates in S3 to S7 and the valid queue entries.
- A selected replay keeps its queue entry valid while it is in S1, so it
  stays in the match until it reaches S3, although its queue credit is
  returned in S1. Otherwise a fresh update of its line could find the tag
  dead and overtake it.
- The reader itself and younger updates never count. A sequence number
  reused after the 12-bit wrap can then cause at most a false wait, and two
  updates cannot wait on each other.
- A write takes effect at the clock edge and is seen by a read in the next
  cycle, and the RTL does not use a macro's value for a read of the row being
  written. The tag read of a fresh update therefore misses the claim of
  the fresh update one stage ahead. That claim owner is in S3 or in the
  queue and always pending, so a same-line claim ahead makes the update
  stale on its own, and the predecessor is taken from the claim (bypass).
  Vertex data needs no bypass, because a writer stays pending in S7 and a
  fresh reader of its line in that window goes stale.
- The line compares of the liveness match are made one cycle early
  against the fresh update in S1 and registered, so only the number
  compares follow the tag read in S2.
- A fresh update whose tag is live is stale. It enters the queue waiting on
  that sequence number (its predecessor). Live or not, it writes its own
  sequence number into the tag.
- The wake-up match runs against the update in S5, one cycle before it
  retires, and is registered. The entry waiting on its sequence number and
  line is then ready in the retire cycle. There is at most one such entry,
  because each update claims the tag in turn.
- A stale update whose predecessor is in S6 or S7 as it enters the queue
  enters ready, because the match of that predecessor ran before the entry
  existed. One whose predecessor is in S5 enters with its wake flag set.
- Ready entries replay oldest first. A replay skips the liveness check and
  does not write the tag. It re-reads the line in S1, which sees the
  predecessor's write-back, and applies, because all older updates of its
  line have retired.

Credits
~~~~~~~

A fresh update issues only with a queue credit and a changed-ID entry. The
queue credit is taken at issue. It is returned when the update is not
stale, one cycle after S2 to keep the stale decision out of the credit
adder, or when its replay is in S1. The queue therefore cannot overflow,
and a full queue stops fresh issue while replays and accesses go on.

The changed-ID entry is reserved at fresh issue and released when the
update retires without changing its value, or when its ID leaves the
buffer. The buffer holds ``CQ_DEPTH + 16`` entries of a 12-bit local index
(48 at depth 32), one for every update that the lane can have accepted: the
queue, six in S1 to S6, and ten already past the top's credit check (the
top's output register, the lane's input register and the eight-entry update
buffer). A fresh update therefore waits for an entry only while changed IDs
wait to leave, and holding ``egr_ready`` low stops fresh issue and loses
nothing.

Conflict queue and age matrix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue holds ``CQ_DEPTH`` entries, 32 in the RTL (see Size). An entry
holds 68 bits: the 12-bit local index, the 32-bit contribution, the 12-bit
sequence number and the 12-bit predecessor. The lane receives only the
local index, never the full vertex ID. Each entry also has valid, ready,
wake and selected flags and one registered line-compare bit for the
liveness match. Every fresh update in S2 is written into the free entry,
and the stale decision sets only the valid flag.

Age is kept in a ``CQ_DEPTH`` x ``CQ_DEPTH`` matrix, of which only the
upper triangle is stored (496 flip-flops at depth 32). An entry that is
written is marked younger than every other entry. The oldest ready entry
is the ready entry with no older ready entry.

The replay loop is split over two cycles. In the retire cycle only the
registered wake flags and the age-matrix select remain, and the grant is
registered. The 32-to-1 entry mux then runs from the registered grant in
the cycle that the replay spends in S1. A woken entry is thus selected in
the retire cycle and reads its line in the next.

Fabric accesses in the lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access takes an issue slot, after woken replays and before fresh
updates. S0 holds

- an access while an update of its line, fresh or replayed, is in S1 to
  S7 or waits in the queue, since a replay reads its line again,
- a drain while a load of its line is in S1 to S5, so that the drain reads
  the line in S1 no earlier than the cycle after the load's write in S6,
- a fresh update while an access of its line is in S1 to S7 or waits at
  the head of the access buffer, so that a stream of updates to a line
  cannot starve an access to it.

Each access is thus atomic and falls between two updates of its line, and
accesses take effect in order. The queue compare for the access is made
one cycle ahead and registered. A load writes its 32-bit slot in S6 with a
masked write. A drain returns the slot's value on ``acc_rsp`` in access
order. Accesses claim no tag and send no changed ID.

The pipeline model checks the drain hold up to S7, one stage longer than
the RTL, which ends it when the load reaches S6. The shorter hold follows
from the macro timing above but has not been model-checked.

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
pair stands side by side as one array with four 64-entry lane regions.

A spill entry is 56 bits. The index and contribution sit in bits 43:0 of the
low macro and the sequence number in bits 11:0 of the high macro, and the
other bits are written as zero. The pair holds 128 bits an entry, so 72 bits
of every entry are unused, and a single 256 x 64 macro would hold every
entry. This is a known weakness, a waste of area and read power. The pair is
kept because the specification calls for two 256 x 64 macros side by side.
The register files are 1R1W with a bit mask, 8.36 x 33.6 um (128x64) and
8.36 x 28.0 um (64x64), with all signal pins on one long edge. The 256x64
RAM is 16.72 x 42.0 um. The kit's behavioural models of these macros are
not correct, and we simulate with models written for the project. The
kit's views are typical only, and all macro arcs carry the 10% derate.

Top
---

Ingress and numbering
~~~~~~~~~~~~~~~~~~~~~

A beat enters a two-entry input buffer at the west edge of the band. With
two entries ``ing_ready`` comes from a flip-flop and a beat can still be
taken in every cycle. The head beat is decoded into a register, from which
it issues, so three beats can wait in all, and ``ing_ready`` falls only
once both entries behind the decoded beat are full. An update belongs to
the engine when its vertex bits 31:12 equal ``VERTEX_BASE``. Those get the
next sequence numbers in slot order, up to four per beat, as the beat
issues. Others are dropped, counted, and take no number, because a
numbered update must retire.

The sequence window is 4,096 numbers. Ingress must never let the numbers
handed out since the start of the retire bitmap's head word reach 4,032.
The newest number then stays at least one 64-bit word short of the head
word, and a word's flags are cleared well before a retire of its next pass
can reach it. The window check is registered, so the count that it compares
misses the numbers of the beat issued in the cycle before and of the beat
now issuing, up to four each. The RTL lets a beat issue while that count is
at most 4,023. At most 4,031 numbers are then handed out, and the newest
lies at most 4,030 past the first number of the head word, which never lies
beyond the oldest word that still holds a number not retired. The bound at
the port, which adds the beats that wait unnumbered, is given in
*Interface of Luffa-GUE*, "Flow control and throughput".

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
the chain moves at one update per six cycles, and a full backlog of 112
updates (queue 32, update buffer 8, skid 8 and region 64) takes about 670
cycles (estimate).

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
is taken at the port handshake, and ingress then stays not ready until its
reply has been sent. It waits until, in two cycles in a row,

- the outstanding count is zero,
- every lane reports ``sts_idle``,
- every changed-ID path is empty: the lanes' ``chg`` pin registers, the
  top's per-lane buffers and the egress merge.

Then it reads or writes its register and sends the reply on egress. The
second cycle covers the cycle by which a lane's registered ``sts_idle``
trails an ID leaving its buffer. Waiting for the changed-ID paths keeps a
change of ``VERTEX_BASE`` from altering IDs still on their way out, and
keeps the reply behind them.

Fences do not wait for fabric accesses to finish, but the port issues no
new access to the lanes while a fence waits. ``sts_idle`` counts accesses
too, so a steady stream of accesses would otherwise starve the fence.

Egress merge
~~~~~~~~~~~~

Each lane has an eight-entry changed-ID buffer at the top, fed by
``chg_valid`` with credits, and the lane starts with eight changed-ID
credits. Each cycle the merge forms one beat with slot k from lane k's
buffer, and adds ``VERTEX_BASE`` to the 12-bit index. Replies are sent only
when no ID is waiting.

A credit comes back four cycles after its use: the lane's pin register, the
top's buffer, the top's credit register and the lane's input register, and
the lane uses a returning credit in the cycle it arrives. The credits
sustain one ID per lane per cycle as long as the loop stays within eight
cycles, which leaves room for pipeline stages on the long wires to the
north lanes.

Fabric port
~~~~~~~~~~~

The port runs on ``fab_clk`` and reaches the core through two asynchronous
FIFOs of eight entries with Gray-coded pointers, one for requests and one
for responses. The core side sends an access to all four lanes in one cycle
(vertex ``4g+k`` goes to lane ``k ^ fold(g)``, where ``fold(g)`` is the
XOR of the five 2-bit groups of ``g``), collects the four lane
responses, which come in order per lane, and forms one 128-bit response. It
keeps no more accesses in flight than the response FIFO has room for, to
avoid a lane response with no place to go. The top holds four access
credits per lane, one for each entry of the lane's access buffer. The
request head is copied out of its FIFO with its lane fold one cycle before
it issues, because the FIFO read and the fold-driven slot select do not fit
in one cycle together. ``fab_rsp_load`` resets to 0, so it is known before
the first response.

A load's response is sent once its write is visible in all four lanes.
Software that needs updates to follow a load must collect the load's
response before it sends them, because a fence does not wait for the port.

Reset handshake:

- After a core reset the fabric side learns of it through a synchronizer,
  clears its FIFO ends and is closed at the fourth ``fab_clk`` edge after
  ``core_rst_n`` falls. An access or a response can still pass at the first
  three edges. Accesses accepted before are dropped without a response.
- After a fabric reset alone the core side learns of it through a
  synchronizer and clears its FIFO ends. Accesses already in the lanes
  finish and their responses are discarded. The port reopens only once the
  core side has reported, through a synchronizer, that nothing is in
  flight, so an old drain response cannot answer a new request.

Clocks and resets
-----------------

``core_clk`` enters at the middle of the south edge. ``fab_clk`` drives
only the fabric side of the port. The two are asynchronous, and each
crossing is a two-flop synchronizer (``gue_sync``) or a Gray pointer
through one.

Each lane builds its own tree from its clock pin, with LVT buffers
(``BUFx4``, ``BUFx8``, ``BUFx12f``, root ``BUFx12f``) and clusters of at
most 20 sinks within 40 um. The register files and the clock gates go on
the tree builder's macro tree, the registers on its register tree. The
lane's Liberty views carry the resulting insertion delay.

At the top the four lane clock pins are kept off the tree builder's
input. Given the lanes' insertion delay, the builder balanced the top's
registers against it with 3.6 ns of delay buffers. Instead the lane pins
get a short tree of their own from the clock port (a root buffer amid the
four pins and one buffer beside each pin), and the top's own tree starts
behind a delay line of ``BUFx4`` stages. The flow sets the line's length
so that the mean clock arrival at the top's registers equals the lane
pins' arrival plus the lanes' insertion delay at SS: it adds one stage at
a time on placement wires, measures the mean again, and stops where one
more stage would move it further from the lanes' than it stands. The
first stage adds more than the others (40.8 ps against 25.5 to 25.9 ps on
the top's placement), since it also drives the wire to the tree's root; a
line sized from the first stage alone stopped three stages in, 27.5 ps
before the lanes, and flat timing then missed on ports whose budgets count
from the mean arrival over the whole hierarchy. Top-to-lane paths
are then register-to-register hops between registers that see the clock
at about the same time.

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

The minimum reset length is four periods of the slower clock (5.71 ns at
the rated frequencies), with both clocks running. It covers one period for
the asynchronous assertion to meet an edge, two edges through the other
domain's synchronizer, and one edge for the FIFO pointer clear. It is at
least four periods of either clock, more than the three edges that the core
side needs.

``ing_ready`` rises about 134 cycles after ``core_rst_n`` rises (estimate,
against the specification's 140). That is two edges of the release
synchronizer, one of the lane's reset pin register, 128 cycles of tag
initialisation, one edge of the ``sts_ready`` pin register and two to
combine the lanes and set the flag.

Scan and test
-------------

Scan is full, with eight chains in each lane and eight at the top. The lane
declares ``scan_in[7:0]`` and ``scan_out[7:0]`` in its RTL and ties
``scan_out`` low, and the flow swaps every flip-flop for its scan version
and stitches the chains by location after global placement. Once the clock
tree is built the chains are cut again from the same strips, with the
flip-flops of one leaf clock net next to each other, so that hold repair
pads only the steps between leaves. In the lane this took the hold
endpoints to repair from 2,864 to 763 and the hold buffers from 4,135 to
1,480. A chain never ends on the first stage of a synchronizer.

``scan_en`` reaches about 5,000 loads in a lane and 6,900 at the top. The
flow builds its buffer tree itself: the loads are split into quadrants
until a quadrant holds at most 24 (lane) or 32 (top) loads, with one
``BUFx8`` for each quadrant at every level. Left to timing repair, the
enable became a chain of thirty buffers (1.5 ns) across the lane.

Top chain k starts at ``scan_in[k]`` with the fabric-domain segment k,
closed by the lockup latch ``scan_lockup_<k>`` clocked by ``fab_clk``. It
then runs through the top's ``core_clk`` segment k and lane chain k of
lanes 0 to 3, and ends at ``scan_out[k]`` in the ``core_clk`` domain. The
first elements of each top chain are therefore fabric-domain flip-flops fed
from ``scan_in``, not ``core_clk`` flip-flops. Scan data between the two
clocks is timed in the shift mode and excluded in the functional mode.

In ``test_mode`` the reset synchronizers are bypassed and the clock gates
are open. The reset-status flags and the reset synchronizers stay out of the
chains. Shift runs at 100 MHz on both clocks.

========================== ==================== ==========================
Chain                      Flip-flops per chain Source
========================== ==================== ==========================
Lane chain                 632 to 633           ``lane-place-depth32``
Top segment, ``fab_clk``   160 to 161           ``top-place-1``
Top segment, ``core_clk``  700 to 701           ``top-place-1``
Joined top chain           about 3,390          top segments and 4 lanes
========================== ==================== ==========================

Clock gating
------------

Wide register groups get a clock gate (``gue_icg``) on their load enable:
queue entries, changed-ID and update buffer entries, skid entries, pipeline
data and FIFO storage. The wrapper holds the kit's LVT integrated clock
gate, and its test enable is ``scan_en | test_mode``.

Fixed latencies
---------------

========================================= ================= =====
Latency                                   Pipeline          Limit
========================================= ================= =====
Issue (S1 read) to vertex write-back (S6) 5 cycles          8
Retire to woken update's S1 read          1 to 3 cycles     6
Wake-up match                             1 cycle, in S5    1
Oldest-first select                       1 cycle, retire   1
========================================= ================= =====

A replay does not read the tag. Its S1 read of the line takes the slot of
the tag read, so the second row is counted to that read. A woken entry is
selected in the retire cycle and reads in the next, which is one cycle. An
entry that enters ready is selected in the cycle after it enters. That is
two cycles after a predecessor that retires in the entry's S2 cycle, and
three after one that retired in the cycle before. The pipeline model shows
the three-cycle case with updates to one line issued five cycles apart.
Replays come before any other issue, and each retire makes at most one
entry ready, but a woken entry waits while older ready entries go first.
That wait has not been measured, and the worst case is known only to be
three cycles when no older entry is ready.

The wake-up match runs one cycle before the retire, against the update in
S5, and the select runs in the retire cycle. Each takes one cycle, and the
two do not share a cycle.

Size
----

The rule was to set ``CQ_DEPTH`` within 16 to 32 so that the lane comes
nearest 24,000 cells, and to correct the planned size if the count is still
off at either end. No logic is added or removed to reach a size. The first
synthesis of the lane (``lane-synth-depth``, Yosys) gave:

========== ====================== ==========
CQ_DEPTH   Cells, with 5 macros   Flip-flops
========== ====================== ==========
16         11,020                 3,323
24         13,653                 4,161
32         16,474                 5,062
========== ====================== ==========

Depth 32, the RTL default, comes nearest and is used. The lane is still
about 7,500 cells under the planned 24,000, so the planned size is
corrected to the measured one:

============================ ============= ================================
Level                        Cells         Notes
============================ ============= ================================
``gue_lane``                 16,474        5 macros included, placed four
                                           times
``gue_top``                  27,304        4 lane boxes and 6 macros
                                           included, about 27,294 cells of
                                           its own
Unique logic                 about 43,800  16,500 + 27,300
Instances after synthesis    about 93,200  four lanes, top, 26 macros,
                                           before taps and repair buffers
============================ ============= ================================

Each queue entry costs about 340 cells and 109 flip-flops: the 68 payload
bits, the flags and line-compare bit, its share of the age matrix and one
12-bit changed-ID entry. The top is about 10,300 cells over the planned
17,000, mainly FIFO storage of the fabric port (about 2,200 flip-flops),
the skid buffers (1,800 flip-flops) and the crossbar multiplexers.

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
flat timing check across the hierarchy confirms the joined paths. It has
not been run yet.

Lane timing as built
~~~~~~~~~~~~~~~~~~~~

Six changes to the RTL keep the lane's paths within the period at depth
32:

- The S1 payload registers are split into one for updates and one for
  accesses, each loaded from its buffer head whenever the buffer holds an
  entry, so the S0 decision drives only the valid flags.
- Integer add and unsigned minimum moved from S3 to S4, behind the S3
  register.
- The S3 operand compare takes the raw magnitudes, which keeps the
  subnormal flush off that path.
- The line compares of the liveness match are registered one cycle early,
  and a claim hit makes the update stale on its own.
- The FP32 overflow test takes the exponent before rounding, which keeps
  it off the rounding carry.
- The queue compare that holds an access is registered.

In ``lane-place-depth32`` (placement, ideal clocks, no ``repair_timing``) the
functional setup slack is +93.8 ps at SS and +327.4 ps at FF. The worst path
runs from a vertex-bank read (240 ps with the derate) through the S2 line
select into the S3 alignment of the update unit. Hold slack is -7.6 ps at
SS and -9.9 ps at FF and has not been repaired yet. These figures are
estimates until clock tree synthesis and routing have been run. The
setup slack also exceeds the 35 ps reserve for the kit update ECO (see Kit
update ECO).

Floorplan
---------

Lane
~~~~

The outline is derived from the synthesized lane at depth 32
(``lane-synth-depth``):

- Cells 2,729.8 um2 after synthesis, plus 5,062 x 0.0729 um2 for the swap
  to scan flip-flops, 3,098.8 um2 in all.
- Macros 5 x 280.9 um2 = 1,404.5 um2.
- At 52%, (3,098.8 + 1,404.5) / 0.52 = 8,660 um2, which at 1.5:1 and
  rounded up to whole rows and sites gives a core of 114.21 x 76.14 um
  (51.8%). Two rows of margin on each side give a die of 115.29 x 77.22 um.

The five macros stand in one row flush with the north edge, from west to
east bank 0, bank 1, the tag array, bank 2 and bank 3. All are placed R0,
with their pins on the west edge, so each pin edge faces a channel of its
own and bank 3 closes flush with the core's east edge. Nothing is mirrored.

A macro has 212 signal pins on its 33.6 um edge. Routing them south needs
about 212 vertical tracks. Half of the M3 and M5 tracks give about 24 per
um, so a channel needs about 9 um (at least 6 um). The width left by the
five macros gives (114.21 - 5 x 8.36) / 5 = 14.47 um for each channel,
including the one west of bank 0. Logic fills the south half and the
channels.

The lane has 188 signal pins (116 inputs including the clock, 72 outputs),
all on M5 on the south edge. The M3 and M5 tracks are offset by a quarter
pitch, so a mirrored lane can keep the pins of only one of the two layers on
the top's tracks, and we chose M5. From west to east the groups are scan,
``cfg``, ``sts``, ``chg``, ``ret``, the reset and the clock at the middle,
``acc`` and ``upd``. The update and access groups take the east half, which
faces the top's crossbar in every lane orientation. The lane routes on M1 to
M6, and its power pins are the M6 straps.

Top
~~~

The top is 241.272 x 235.98 um (``top-route-2``):

- width 0.432 + 2 x 115.29 + 9.828 + 0.432 = 241.272 um,
- height 0.54 + 70.2 + 77.22 + 10.26 + 77.22 + 0.54 = 235.98 um.

The band was first 50.22 um high (216.0 um in all), and that top did not
route (``top-route-1``). Each spill RAM blocks M1 to M4 over 42 um of the
band's height, so over it the band's horizontal nets have only M6 and the
strip of M2 and M4 above the RAM. At 50.22 um that is about 700 tracks
after the router's derating, and 1,166 nets of the placed top cross the
RAMs' columns. At 70.2 um the strip grows to about 23 um and the column
holds about 1,600 tracks. The RAMs cannot be turned instead, since their
pins are 24 nm squares on M4 and the router finds no access point to them
on a horizontal edge (DRT-0073).

The lanes form a 2 x 2 block: ``u_lane0`` south-west (R0), ``u_lane1``
south-east (MY), ``u_lane2`` north-west (R0), ``u_lane3`` north-east (MY).
Every lane's pins face south, the south lanes toward the band and the north
lanes toward the horizontal channel. The vertical channel is 9.828 um, the
width nearest 10 um that keeps every pin of a mirrored lane on the top's M5
tracks. The horizontal channel is 10.26 um, a whole number of rows. Soft
blockages keep the placer's logic out of both channels, which carry the
buses to the north lanes.

A 70.2 um band along the south edge holds the top's logic and its six
macros. The retire banks stand in back-to-back pairs at the top of the band
under the retire pins of the south lanes (banks 0 and 2 under ``u_lane0``,
banks 1 and 3 under ``u_lane1``), with their pins facing out. The two spill
macros stand east of the west pair, mirrored so that their pins face the
crossbar, each with an 8 um channel of its own, and clear of the middle of
the band where the fabric port's buses and the clocks come up from the
south edge. The top's cells take 4,427.9 um2 with scan flip-flops, 23.9% of
the 18,520.3 um2 outside the lanes and macros.

============================ ===== ==== ===================================
Ports                        Edge  Pins Placement
============================ ===== ==== ===================================
``ing_*``                    west  263  M4 and M6, within the band
``egr_*``                    east  135  M4 and M6, within the band
``scan_*``, ``test_mode``    south 18   M3 and M5, 28% to 34% of the width
``fab_req_*``                south 141  M3 and M5, 35% to 49%
Clocks and resets            south 4    M3 and M5, 49% to 51%
``fab_rsp_*``                south 131  M3 and M5, 51% to 65%
============================ ===== ==== ===================================

M7 and the crossbar buses
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip reserves one third of the M7 tracks for the tile network's
feedthroughs. We place 63 routing-blockage stripes of 1.28 um every 3.84 um
over the whole outline, which is 20 of every 60 tracks at the 64 nm pitch
and 33.4% of the width. Top signals and power use the other two thirds, and
no M7 strap lies inside a stripe.

The buses to each north lane rise from the band, cross the south lane below
it on M7, and drop to the pins in the horizontal channel. The estimate
below counts all lane pins, including scan and the clock:

======================================= =================================
Item                                    Estimate
======================================= =================================
Nets to one north lane                  188
M7 tracks over one south lane (115 um)  1,801
Free after the reservation (2/3)        1,200
Share used by the buses                 16%
======================================= =================================

The stripes cut the free tracks into groups of 40. The first routed top
(``top-route-2``) used M7 for only 8 mm of wire and 6 tracks over the
lanes, since the buses found room on M5 and M6 in the channels. The power
grid therefore now fills the free two thirds of every period with a VDD and
VSS strap, and top signals route on M1 to M6 (see below).

With M7 taken, a net between a north lane and the band runs along the
horizontal channel and down the vertical one, while the placement estimate
draws it straight across the south lane. Global route read one such net
(``chg_index[3]`` of ``u_lane2``) at 1 ns of wire delay where placement had
seen 70 ps. Before the clock tree is built, the flow therefore puts a
``BUFx6f`` repeater at each end of the vertical channel on every net that
crosses the south lanes' row (219 nets), so that each segment lies along
its route and repair sees its real length.

Power grid and IR drop
----------------------

Each level has M1 rails with M2 follow pins, and M5 and M6 straps on a
5.4 um pitch. The macros' M4 power pins are joined by the M5 straps that
cross them. The top adds:

- an M8 and M9 mesh of 2.0 um straps, one of each rail every 8 um, over the
  whole die, so that two or three straps of each rail lie under every bump;
- M7 straps of 0.544 um, a VDD and VSS pair in every reservation period,
  0.49 um clear of the reserved stripes, which carry the supply down to the
  band's M6 straps and to the lanes' M6 pins;
- M5 and M6 straps on a 2.7 um pitch over the four retire bitmap banks,
  which draw about 6 mW each through their M4 pins. The spill RAMs keep the
  core pitch, since M6 over them carries most of the band's horizontal nets.

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias
0.114 um.

The first grid had 1.6 um M8 and M9 straps on a 20 um pitch, M7 pairs every
fourth period and no extra straps over the banks. It gave 6.95% on VDD and
5.37% on VSS (``top-signoff-1``). Trial analyses of that routed top with
single layers made ideal showed where the drop sat: M9 2.1%, M8 1.0% and
M7 1.2% of it, and 2.6% in the lanes' M6 pins and the banks' M4 pins
alone, which only more vias into those pins could lower. The grid above
came out of those trials, and on it the top reads 1.55% on VDD and 1.69%
on VSS (``top-signoff-3``), within its share.

Power enters on M9 from flip-chip bumps. There is one 40 um bump grid for
each rail, with the VDD and VSS grids offset by 20 um, and each 16 um pad
must have M9 straps of its rail below it. The sign-off's sources sit at
points on those straps under each pad. The outline holds about 30 to 36 bumps per
rail (estimate).

``make ir-sources`` writes the top's sources for the sign-off from its
power grid: the VDD grid starts on the VDD strap nearest to 20 um from the
die's corner, and each pad gets three points along every strap of its rail
that crosses it. It fails if a pad has no strap of its rail below it. On
the current grid that gives 36 VDD pads with 270 points and 25 VSS pads
with 150 points. The sign-off uses the kit's layer resistances for M8 and
M9 whatever the flow sets, so the flow sets none. The lane's drop is
0.799% from its M6 pins (``lane-signoff-2``).

The 3% static limit applies from the bump to the cell, and a lane cell sees
the top's drop to its lane's M6 pins plus the drop inside the lane, so the
limit is split between the levels:

========= ===== ==========================================
Level     Share Sources
========= ===== ==========================================
Lane      0.9%  its M6 power pins
Top       2.1%  the bump points on M9, lanes as loads
========= ===== ==========================================

The first split was 0.8% and 2.2%. At RTL freeze the lane read 0.799% and
the top 1.69%, which left the lane no room for the kit update's extra wire
capacitance, so 0.1 point moved from the top's share to the lane's.

Power is estimated at about 60 mW: 30 mW for the 20 lane macros at 1.5 mW,
8.4 mW for the top's macros (four at 1.5 mW, two 256x64 at 1.2 mW), and
about 20 mW of logic, to be replaced by the workload's activity. That is
about 1.05 W/mm2 over the 241 x 236 um outline. A single 40 um grid shared
by VDD and VSS would give each rail one bump per 56.6 um and put the top's
drop near 2.4% (estimate), over its share. Each rail therefore has a grid
of its own.

The sign-off's power on the first clean route was 184 mW, three times this
estimate: 36.1 mW for each lane (``lane-signoff-2``) and 39.5 mW in the top
(``top-signoff-1``), about 3.2 W/mm2. The retire bitmap banks alone take
6.2 mW each in the sign-off's estimate.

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

- The frozen RTL and scripts stay as they are, so make still rebuilds the
  frozen databases. The ECO (``eco/``) writes the updated kit views to a
  run-time copy, then runs the frozen flow's routed repair stage on each
  level's routed database with those views: extraction with the raised
  capacitance, timing with the updated Liberty, repair of setup, hold, slew
  and capacitance, and an incremental route of the nets whose pins changed.
  Where that route leaves markers, the repair is undone at them in a
  session of its own (the buffers that it added there removed, the cells
  that it resized given their routed master back) and those nets are
  routed again. Then the drivers of nets over the slew limit are sized up
  on the extracted route, and setup is repaired once more by sizing and
  pin swaps only; the frozen flow does this after an undo only, the top's
  ECO on its repair's own route as well. Next, a clock leaf with a
  register clock pin over 55 ps of slew at TT (macros left out) is split,
  its far registers given a buffer of their own, and hold is repaired on
  that route's extraction. Last, at the top only, the ECO buffers each net
  still within 5% of the slew limit whose driver cannot be sized up (a
  flip-flop, or the largest buffer), halfway between the driver and its
  far loads, and gives the clock leaves whose port registers arrive over
  50 ps before the mean at SS (halfway between early and late arrival,
  against the mean clock arrival that the SDC's port budgets count from)
  a buffer ahead of their drivers, and repairs hold where it fell below
  zero. A step that leaves markers or
  stops hands on the last clean route. The frozen flow's routed repair
  works the same way up to the clock leaves.
- The flow maps and repairs with LVT and RVT cells only, so no banned cell
  can be picked, and the updated Liberty no longer holds them either. The
  banned count is therefore expected to be zero at both levels, and a
  script counts it on each final database.

The banned cells are every SLVT cell with a flip-flop, latch or clock-gate
function, and the SLVT buffers and inverters of drive 1 or less. Drive 1
includes the sub-unit drives xp33 and xp67, so the four hold buffers, whose
output stage is xp67, are banned too. BUFx2 is the smallest SLVT buffer and
stays allowed. By pattern (``eco/banned_cells.txt``):

========================= =======================================
Pattern                   Banned
========================= =======================================
``*_ASAP7_75t_SL``        the sequential cells only: DFF*, SDF*,
                          DHL*, DLL*, ICG*
``INVx1_ASAP7_75t_SL``    the drive-1 inverter
``INVxp33_ASAP7_75t_SL``  sub-unit inverters
``INVxp67_ASAP7_75t_SL``
``HB1xp67_ASAP7_75t_SL``  the hold buffers
``HB2xp67_ASAP7_75t_SL``
``HB3xp67_ASAP7_75t_SL``
``HB4xp67_ASAP7_75t_SL``
========================= =======================================

The update removes 49 cells from the kit's SLVT Liberty files at each
corner. The extraction rules get 12% more coupling and fringe capacitance
on M1 to M3 and 8% more on M4 to M7, and each level's layer RC for the
estimates gets the same rise.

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

Figures up to placement were taken with ideal clocks and the placer's wire
estimates, and those after the clock tree with propagated clocks and
placement wires, so both are estimates. The lane's sign-off figures rest
on extracted parasitics; all use typical-only SRAM views with a 10%
derate. Setup figures are functional, with ``scan_en`` and ``test_mode``
held low.

============================== ======================== ====================== ====================
Figure                         Value                    Run                    Kind
============================== ======================== ====================== ====================
Lane cells, depth 16 / 24 / 32 11,020 / 13,653 / 16,474 ``lane-synth-depth``   synthesis
Lane flip-flops, same depths   3,323 / 4,161 / 5,062    ``lane-synth-depth``   synthesis
Top cells                      27,304                   ``top-place-1``        synthesis
Lane core                      114.21 x 76.14 um, 51.8% ``lane-place-depth32`` floorplan
Lane setup slack, SS / FF      +38.1 / +311.1 ps        ``lane-signoff-1``     sign-off
Lane hold slack, FF / SS       +6.7 / +27.5 ps          ``lane-signoff-1``     sign-off
Lane clock latency, skew       275.8 ps, 82.0 ps at SS  ``lane-signoff-1``     sign-off
Lane power, workload           36.1 mW                  ``lane-signoff-1``     sign-off
Lane static IR drop            0.799%                   ``lane-signoff-1``     sign-off
Lane utilization, routed       57.8%                    ``lane-signoff-1``     sign-off
Top die                        241.272 x 216.0 um       ``top-place-1``        floorplan
Top setup slack, SS            -11.7 ps                 ``top-route-1``        clock tree (estimate)
Top hold slack, FF             +7.9 ps                  ``top-route-1``        clock tree (estimate)
Top global-route overflow      38,745                   ``top-route-1``        global route
============================== ======================== ====================== ====================

The lane's 6 ps of hold slack at FF is close to the 4 to 6 ps by which
flat timing of a hierarchy can read hold inside a block worse than the
block alone, so the flat timing check matters here; it has not been run
on a routed top yet. The lane's IR drop uses all but 0.001 points of its
share.

RTL freeze
----------

The RTL is frozen at commit 070afe1, the last commit that changed rtl/.
The routed runs after it (``lane-signoff-1``, ``top-route-1`` and those
recorded later in runs/) called for no change to the RTL, since their
misses lie in the floorplan, the flow's repair and the bench. A later RTL
change needs a reason from a report, a review or a failing test, and its
run record names that reason.
