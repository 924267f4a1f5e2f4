Interface of Luffa-GUE
======================

The engine applies a stream of vertex updates to a 4,096-vertex slice of a
graph held in its own SRAM. This note gives what is seen at the ports and in
the registers of the top ``gue_top`` and of the lane partition ``gue_lane``,
and the outcome wherever two requests can meet on one vertex, line, queue
entry, spill region, FIFO or port. The testbench is written from this note
alone.

Clocks and resets
-----------------

========== ======== =========================================================
Port       Dir      Description
========== ======== =========================================================
core_clk   in       Core clock, rated 850 MHz (1.176 ns). Every port but
                    ``fab_*`` is sampled and driven on its rising edge.
fab_clk    in       Fabric clock, rated 700 MHz (1.428 ns), asynchronous to
                    ``core_clk``. Drives only the ``fab_*`` ports.
core_rst_n in       Core reset, active low, asserted asynchronously.
fab_rst_n  in       Fabric reset, active low, asserted asynchronously.
========== ======== =========================================================

Each clock can run at any frequency from half its rated frequency up to
the rated one. Either clock may stop while both resets are released and
the engine is idle, that is, while every accepted update, fence and access
has completed, every egress beat and fabric response has been taken, and
no input valid is high.

In scan shift mode (``scan_en`` and ``test_mode`` high) both clocks run at
100 MHz and the reset synchronizers are bypassed.

Update ingress
--------------

=============== ===== ====================================================
Port            Dir   Description
=============== ===== ====================================================
ing_valid       in    Beat valid
ing_ready       out   Beat accepted on a rising edge with ``ing_valid``
ing_type        in    0: four update slots, 1: one configuration packet
ing_mask[3:0]   in    Slot valid, for ``ing_type`` 0 (bit k for slot k)
ing_data[255:0] in    Slot k in bits ``64k+63:64k``
=============== ===== ====================================================

An update slot holds the destination vertex ID in bits 31:0 and the
contribution in bits 63:32. A beat with a mask of zero is accepted and does
nothing. The sender must hold a beat stable while ``ing_valid`` is high and
``ing_ready`` low.

A configuration packet uses only ``ing_data[63:0]``:

=========== ============================================================
Bits        Field
=========== ============================================================
7:0         Register address
8           1 for a write, 0 for a read
15:9        Ignored
31:16       Tag, returned in the reply
63:32       Write data
=========== ============================================================

Changed-ID egress
-----------------

=============== ===== ====================================================
Port            Dir   Description
=============== ===== ====================================================
egr_valid       out   Beat valid
egr_ready       in    Beat taken on a rising edge with ``egr_valid``
egr_type        out   0: changed vertex IDs, 1: configuration reply
egr_mask[3:0]   out   Slot valid, for ``egr_type`` 0
egr_data[127:0] out   Slot k in bits ``32k+31:32k``
=============== ===== ====================================================

Slot k of an ID beat carries a 32-bit vertex ID from lane k, so a beat has at
most one ID from each lane and any mask from 1 to 15 can occur. A beat stays
stable while ``egr_valid`` is high and ``egr_ready`` low. Unused slots and
bits are zero.

A reply has ``egr_type`` 1, a mask of ``0001`` and uses ``egr_data[63:0]``:

=========== ============================================================
Bits        Field
=========== ============================================================
7:0         Register address, as received
8           Write flag, as received
9           Error: unknown address, a write to a read-only register, or a
            reserved value. Nothing changes on an error.
31:16       Tag, as received
63:32       The register's value after the access (zero on an error)
=========== ============================================================

Fabric load/drain port
----------------------

All ``fab_*`` ports are on ``fab_clk``.

===================== ===== =============================================
Port                  Dir   Description
===================== ===== =============================================
fab_req_valid         in    Access valid
fab_req_ready         out   Access accepted on a rising edge with valid
fab_req_load          in    1: load (write four vertices), 0: drain (read)
fab_req_group[9:0]    in    Group g: local vertices ``4g`` to ``4g+3``
fab_req_data[127:0]   in    Load value of local vertex ``4g+k`` in bits
                            ``32k+31:32k``
fab_rsp_valid         out   Response valid
fab_rsp_ready         in    Response taken on a rising edge with valid
fab_rsp_load          out   1 for a load's response, 0 for a drain's
fab_rsp_data[127:0]   out   Drained value of vertex ``4g+k`` in bits
                            ``32k+31:32k``; zero for a load
===================== ===== =============================================

The group index is local: it addresses the engine's own slice whatever
``VERTEX_BASE`` holds. Every accepted access gets exactly one response, and
responses come in the order of the accesses. A load's response is sent once
its four values are written and visible to every later update and access.
Loads produce no changed IDs.

Scan and test
-------------

=============== ===== ====================================================
Port            Dir   Description
=============== ===== ====================================================
scan_en         in    Scan shift enable
test_mode       in    Test mode: reset synchronizers bypassed, clock gates
                      open
scan_in[7:0]    in    Chain inputs
scan_out[7:0]   out   Chain outputs
=============== ===== ====================================================

In functional use ``scan_en`` and ``test_mode`` are low, and ``scan_out``
is held low whatever the chains hold, so it is known from the first edge
after power-up. The chains' flip-flops have no reset. To shift, both are
held high, both resets are held released and both clocks run in phase,
and ``scan_out[k]`` shows the last flip-flop of chain k.
Chain k runs from ``scan_in[k]`` through the top's ``fab_clk`` segment k,
the lockup latch ``scan_lockup_<k>``, the top's ``core_clk`` segment k and
chain k of lanes 0 to 3 to ``scan_out[k]``. The kit's scan flip-flop has
only an inverting output, so a chain with an odd number of flip-flops
returns its data inverted.

===== ================ ======================== =========
Chain Lane chain       Top chain (with 4 lanes) Output
===== ================ ======================== =========
0     632, true        3,388                    true
1     633, inverted    3,393                    inverted
2     633, inverted    3,393                    inverted
3     633, inverted    3,393                    inverted
4     632, true        3,389                    inverted
5     633, inverted    3,393                    inverted
6     633, inverted    3,393                    inverted
7     633, inverted    3,394                    true
===== ================ ======================== =========

Lengths are in flip-flops, as traced and shifted through by ``make
scan-shift`` and ``make scan-shift-eco`` on the routed netlists of both
levels, frozen and after the kit update (run clean-signoff-8).

Registers
---------

Registers are reached only by configuration packets.

======= ============ ===== ========== ==========================================
Address Name         Type  Reset      Description
======= ============ ===== ========== ==========================================
0x00    ID           RO    0x47550001 Engine identifier and version
0x01    OP           RW    0          Bits 1:0: 0 FP32 add, 1 integer add,
                                      2 unsigned minimum; 3 is reserved
0x02    VERTEX_BASE  RW    0          Bits 19:0: upper 20 bits of the engine's
                                      vertex IDs
0x03    UPDATES      RO    0          Updates given a sequence number
0x04    DROPPED      RO    0          Updates dropped as out of range
0x05    STALE        RO    0          Updates that entered a conflict queue
0x06    CHANGED      RO    0          Vertex IDs sent on egress
0x07    SPILLED      RO    0          Updates written to the spill buffer
0x08    PARAMS       RO    --         Bits 5:0: conflict-queue depth
======= ============ ===== ========== ==========================================

Counters are 32 bits, wrap, and are cleared only by a core reset. Bits of a
register above those listed read as zero and are ignored on a write. A write
of 3 to ``OP`` is an error.

Operation
---------

Vertices
~~~~~~~~

A vertex ID belongs to the engine when its bits 31:12 equal ``VERTEX_BASE``.
Its bits 11:0 are the local index ``i``. Other updates are dropped, counted
in ``DROPPED``, and take no sequence number.

The local index selects the lane, line and slot:

- lane: ``i[1:0] ^ i[3:2] ^ i[5:4] ^ i[7:6] ^ i[9:8] ^ i[11:10]``
- line: ``i[11:3]``, slot: ``i[2]``

So the four vertices of group g lie in four different lanes, at the same
line and slot. The value of a vertex is 32 bits. Vertex values are not
changed by a reset, and are unknown until loaded.

Updates
~~~~~~~

Each update of an accepted beat that belongs to the engine gets the next
12-bit sequence number, in slot order, starting from 0 after a core reset.
It is applied as

- ``OP`` 0: IEEE binary32 addition, rounded to nearest even. A subnormal
  input is taken as a zero of its sign. A result whose exact magnitude is
  below 2^-126 and not zero becomes a zero with the sign of the exact
  result. An exact zero sum is +0, except -0 + -0, which is -0. Any NaN
  input, and the sum of opposite infinities, gives the quiet NaN
  0x7FC00000. Overflow gives an infinity of the result's sign.
- ``OP`` 1: 32-bit integer addition, wrapping.
- ``OP`` 2: unsigned 32-bit minimum of the stored value and the
  contribution.

Updates to one vertex take effect in the order of their sequence numbers,
which is the order of ingress beats and of slots within a beat. Updates to
different vertices take effect in any order. The final value of every
vertex, and the sequence of changed IDs of each vertex, therefore depend
only on the update stream and the operation.

Changed IDs
~~~~~~~~~~~

An update whose result differs in any bit from the stored value sends the
vertex ID, ``{VERTEX_BASE, i}``, on egress exactly once. An update that
leaves the bits unchanged sends nothing. The IDs of one vertex leave in the
order of its updates. IDs of different vertices, in one lane or in
different lanes, leave in any order. Holding ``egr_ready`` low for any time
loses and duplicates nothing. It stops ingress once the engine's buffers
are full.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is a fence. It is accepted like any beat, and
``ing_ready`` then stays low until its reply has been sent. It is still low
at the edge at which egress takes the reply, and rises no earlier than the
next cycle. The register is read or written only once every earlier update
has been applied and every changed ID of those updates has been sent on
egress, and the reply follows on egress, after all those IDs. A change of
``OP`` or ``VERTEX_BASE`` therefore applies exactly to the updates after
the packet.

The fence does not wait for fabric accesses, but while it waits the engine
issues no new fabric access to the lanes, so an access can be delayed by a
fence. Software that separates a load
phase from an update phase must collect the response of every load before
it sends the updates, and a drain phase must start after the reply of a
fence that follows the updates.

Fabric accesses
~~~~~~~~~~~~~~~

A load writes the four values of a group. A drain returns them. Each access
is atomic in every lane and falls between two updates of each of its
vertices, in an order that is free: a drain returns, for each vertex, the
value after some prefix of that vertex's updates that is at least every
update applied before the access was accepted and at most every update
accepted before its response is first presented (the first cycle of
``fab_rsp_valid``). An update after a load to the same vertex applies to
the loaded value or to a value before it. Two accesses take effect in the
order in which they were accepted.

Flow control and throughput
---------------------------

``ing_ready`` can be low in any cycle. It is low while

- a fence waits or its reply has not been sent,
- the reset status or the initialisation holds the port,
- the input buffer is full.

The input buffer holds three beats. Its head beat waits while a lane cannot
take the beat's updates or while the sequence window is full, and its
updates are numbered as it leaves. Every number given out lies at most
4,030 past the first number of the oldest 64-number block that still holds
a number not retired. With up to 12 updates waiting unnumbered in the
buffer, an update is accepted only while the number it will get lies at
most 4,042 past that first number. One slow update thus holds ingress once
about 4,000 later numbers have been given out.

With every beat carrying one update for each lane, no line of a lane
repeated within eight beats, and ``egr_ready`` held high, the engine accepts
one beat per cycle, which is four updates per cycle.

An update that meets its line owned by an older update waits in its lane's
conflict queue. When a lane's queue is full, the lane stops taking fresh
updates, its skid buffer fills, and further updates for it go to its
64-entry region of the spill buffer, one per cycle. A beat is held while it
needs two or more spill writes, or a write to a full region. Once the lane
takes updates again it refills from its region, and beats with updates for
that lane are held until the region is empty. The region drains in at most
64 cycles, so after a conflict burst ingress is held at most 64 cycles
beyond the time the lane needs to replay its queue.

Egress is one beat per cycle with one ID from each lane, so it keeps pace
with four changed updates per cycle.

The fabric port accepts at most one access per ``fab_clk`` cycle. Its
throughput is not specified beyond that.

Resets
------

Both resets are asserted asynchronously and released through synchronizers
of their own domain. Each must be held low for at least four periods of
the slower clock (5.71 ns at the rated frequencies) with both clocks
running, alone or together.

Core reset alone
~~~~~~~~~~~~~~~~

- ``ing_ready`` and ``egr_valid`` fall with ``core_rst_n`` without a clock
  edge.
- Each vertex keeps the result of some prefix of its updates, and the
  later ones are lost. Fences, retire events and changed IDs in the core
  domain are lost as well, and the changed ID of an applied update may
  never be sent. Registers return to their reset values.
- The fabric port closes at the fourth ``fab_clk`` edge after
  ``core_rst_n`` falls. An access or a response can still be transferred at
  the first three edges. Accesses already accepted and not answered are dropped and get no
  response. A response already in ``fab_rsp_*`` when the port closes is
  withdrawn.
- After release the engine writes every owner tag invalid (128 cycles).
  ``ing_ready`` can then rise, at most 140 ``core_clk`` cycles after
  ``core_rst_n`` rises.
- The fabric port stays closed until ``ing_ready`` rises, and opens at
  most 8 ``fab_clk`` cycles after it.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

- ``fab_req_ready`` and ``fab_rsp_valid`` fall with ``fab_rst_n`` without a
  clock edge.
- Accesses already accepted and not answered are completed or dropped in
  the lanes, and give no response. The port stays closed until every access
  taken by the core side has finished and its response has been discarded.
  It then reopens at most 10 ``fab_clk`` cycles after ``fab_rst_n`` rises
  and at most 8 after the core side finishes, whichever is later.
- The core domain goes on: ingress, updates, fences and egress are not
  disturbed. ``fab_rst_n`` reaches the core domain only through a
  synchronizer.

Both resets
~~~~~~~~~~~

The outcome is that of the core reset. ``ing_ready`` follows the core
reset alone, as above. The fabric port opens once both resets are released
and ``ing_ready`` has risen, at most 8 ``fab_clk`` cycles after
``ing_ready`` rises and at most 10 after ``fab_rst_n`` rises, whichever is
later.

In every case no port accepts a transfer while the logic behind it is in
reset, and an access presented in the first cycle after a port opens is
taken. A load dropped by a reset may have written any of its four vertices.

Lane partition ports
--------------------

The lane ``gue_lane`` is placed four times as ``u_lane0`` to ``u_lane3``.
Lane k holds the vertices whose lane hash is k. Every lane port is
registered inside the lane, so each top-to-lane path is one register hop.
All are on ``core_clk``.

=================== ===== ==================================================
Port                Dir   Description
=================== ===== ==================================================
core_clk            in    Core clock
core_rst_n          in    Synchronous reset, active low, from the top's
                          synchronizer
upd_valid           in    Fresh update
upd_index[11:0]     in    Local vertex index
upd_value[31:0]     in    Contribution
upd_seq[11:0]       in    Sequence number
upd_credit          out   One pulse for each entry freed in the lane's
                          eight-entry update buffer
acc_valid           in    Fabric access
acc_load            in    1: load, 0: drain
acc_group[9:0]      in    Group index
acc_data[31:0]      in    Load value for this lane's vertex of the group
acc_credit          out   One pulse for each entry freed in the lane's
                          four-entry access buffer
acc_rsp_valid       out   Access done (load written, or drain data)
acc_rsp_data[31:0]  out   Drained value; zero for a load
ret_valid           out   Retire event
ret_seq[11:0]       out   Sequence number of the retired update
chg_valid           out   Changed vertex
chg_index[11:0]     out   Its local index
chg_credit          in    One pulse for each entry freed in the top's
                          eight-entry buffer for this lane
cfg_op[1:0]         in    Operation, as in ``OP``
sts_stale           out   Pulse for each update that enters the queue
sts_idle            out   No update or access in the lane, and its
                          changed-ID buffer empty
sts_ready           out   Owner-tag initialisation done
scan_en             in    Scan shift enable
test_mode           in    Test mode
scan_in[7:0]        in    Chain inputs
scan_out[7:0]       out   Chain outputs
=================== ===== ==================================================

Access responses leave a lane in the order of its accesses. Retire events
leave one per cycle at most, in any order of sequence numbers.

The top sends an update only with an update credit and an access only with
an access credit, and the lane sends a changed ID only with a changed-ID
credit. The top changes ``cfg_op`` only while no update lies between its
``upd_valid`` and its retire event. It never reuses an ``upd_seq`` value
before the earlier update with that value has retired.

After reset the top holds eight update credits and four access credits for
each lane, and the lane holds eight changed-ID credits. The lane's
``core_rst_n`` is synchronous and must be low for at least five
``core_clk`` cycles. The top's synchronizer holds it low for longer.
``sts_ready`` is driven high at the 130th ``core_clk`` edge that finds
``core_rst_n`` high, so it is first sampled high at the 131st. The lane
must not be sent an update or access before ``sts_ready`` is high.
