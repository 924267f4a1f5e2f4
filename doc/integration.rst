Integration notes
=================

Luffa-GUE is delivered as the hardened top ``gue_top``, which holds four
placed instances of the hardened lane ``gue_lane``. The chip places one
engine in each compute tile. The ports and their behaviour are specified in
*Interface of Luffa-GUE*, and the sizes, floorplan and budgets are derived
in *Luffa-GUE implementation plan*. Figures given here as planned or
estimated are replaced by measured ones as the runs are made.

Views
-----

Each view is built for both levels, in the frozen state and in the state
after the kit update ECO. The chip takes the ECO'd views, which match the
updated kit, and the hand-off also holds the ECO script. ``make signoff``
rebuilds every level from a clean checkout and runs the sign-off.

=================== ============================== ================================
View                Content                        File
=================== ============================== ================================
GDS                 layout; the top's holds the    ``LEVEL.gds``
                    lane's, SRAM cells are empty
LEF                 abstract with pins, one        ``LEVEL.lef``
                    blockage over each used layer
                    but M7, whose blockages are
                    the block's own M7 shapes
Liberty             timing model at SS, TT and FF, ``LEVEL_SS.lib`` and so on
                    one OpenROAD session a corner
Netlist             Verilog after routing, without ``LEVEL.v``
                    fill and taps
SPEF                extracted parasitics           ``LEVEL.spef``
SDC                 ``func`` and ``shift``, port   ``LEVEL.func.sdc``,
                    budgets resolved on the tree   ``LEVEL.shift.sdc``
=================== ============================== ================================

The frozen views are in ``build/LEVEL/views`` (``make views LEVEL=...``)
and the views after the kit update in ``build/LEVEL_eco/views`` (``make
eco-views LEVEL=...``), for ``gue_lane`` and ``gue_top``. The Liberty
models are written from the SDC without its ``set_driving_cell``, which
``write_timing_model`` would otherwise count into every arc. Each state has
one set of extraction rules, so its SPEF serves every corner.

The kit update
~~~~~~~~~~~~~~

The updated kit has no SLVT flip-flop, latch or clock gate and no SLVT
buffer or inverter of drive 1 or less (the list is in *Luffa-GUE
implementation plan*, Kit update ECO), and 12% more wire capacitance on M1
to M3 and 8% more on M4 to M7. ``eco/kit_update.py`` writes those views
into ``build/kit_eco`` from the installed kit, and the ECO runs the routed
repair stage on each level's routed database with them. The outline, the
pins, the lanes' and macros' placement and every cell that was not resized
or added stay where they were, so the ECO'd views drop into the same
floorplan. The chip's own timing must use the updated kit too, since the
block's views after the ECO are characterized on it.

The views of this hand-off are signed off in both states. They come from
``make signoff`` in a build folder that started empty
(``clean-signoff-8``), where ``signoff run`` gave SIGNOFF PASS for both
levels in both states and the project's own checks passed in both
states. Setup slack at SS is +37.7 ps in the lane and +40.3 ps at the
top, +9.0 and +22.9 ps after the update; hold, clock slew, port register
skew and flat timing across the hierarchy pass in both states. The
top's port register skew is 56.3 ps against 58.8 ps before the update
and 48.2 ps after it.

Clocks
------

============ ========= ============================ =============
Clock        Frequency Source                       Pin
============ ========= ============================ =============
``core_clk`` 850 MHz   chip core clock              south, middle
``fab_clk``  700 MHz   fabric clock, asynchronous   south, middle
Shift        100 MHz   tester clock on both pins    as above
============ ========= ============================ =============

The two functional clocks are asynchronous, and each crossing between them
is synchronized inside the block. The chip times no path between them.
The block's clock insertion delay at its port registers is part of its
Liberty model. The frequencies above are the rated ones. The range over
which each clock may run, and when it may stop, are given in *Interface of
Luffa-GUE*, "Clocks and resets".

Resets
------

``core_rst_n`` and ``fab_rst_n`` are active low. They may be asserted at
any time without a clock and released in any relation to the clocks, since
each is released through a synchronizer in its domain. The minimum reset
length, and the time each port takes to open after a release, are given in
*Interface of Luffa-GUE*, "Resets". After a fabric reset alone the core
side keeps running. The chip should wait for the ready outputs rather than
count cycles.

Software rules
--------------

The driver software must follow these rules, which come from the ordering
given in *Interface of Luffa-GUE*, "Configuration packets" and "Fabric
accesses":

- A configuration packet is a fence. A change of ``OP`` or ``VERTEX_BASE``
  applies to the updates after the packet.
- Fences do not wait for the fabric port. Collect the response of every
  load before sending updates that must follow the loads.
- Start a drain phase after the reply of a fence that follows the updates.
- A held ``egr_ready`` loses nothing but stops ingress once the buffers are
  full, so the egress consumer must not wait for ingress to make progress.
- Updates to one line are serialized. A chain of updates to one vertex
  moves at about one update per six cycles (estimate), so software should
  combine updates to a hot vertex where it can.

Floorplan and pins
------------------

The top is 241.272 x 235.98 um, with the lanes in a 2 x 2 block over a
70 um band along the south edge. The block routes on M1 to M7, and M8 and
M9 carry its power mesh. The chip routes no signal over the block on M8 or
M9.

======================================= ======
Ports                                   Edge
======================================= ======
``ing_*``                               west
``egr_*``                               east
``fab_*``, ``fab_clk``, ``fab_rst_n``   south
``core_clk``, ``core_rst_n``            south
``scan_*``, ``test_mode``               south
======================================= ======

The M7 reservation
~~~~~~~~~~~~~~~~~~

One third of the M7 tracks are left to the tile network's feedthroughs, in
63 evenly spaced stripes of 1.28 um every 3.84 um over the whole outline
(20 of every 60 tracks). The block places no metal in them, and the LEF
shows them as free of obstruction. The chip must route its feedthroughs
inside the stripes only, because the other two thirds carry the block's
buses and power vias, which the LEF shows as M7 blockages. Each LEF is
checked for this as it is written (``scripts/check_lef_m7.py``): no M7
shape of the top's LEF may overlap a stripe, and the lane's LEF has no M7
shape at all.

Power and IR drop
-----------------

The power pins are the M9 straps of VDD and VSS, 2 um wide on an 8 um
pitch. Power enters from flip-chip bumps on one 40 um grid for each rail,
with the VDD and VSS grids offset by 20 um, and each 16 um pad sits over
straps of its rail. The chip must place the block so that its M9 straps
lie under the bump columns of their rail. The block draws 184 mW on the
sign-off's workload (``top-signoff-3``), most of it in the SRAM macros at
the specification's estimates.

The specification's 3% static drop per rail is spent inside the block,
from bump to cell: 0.9% in the lane and 2.1% in the top, because the two
drops add. The chip must hold the supply at the bumps, and any drop in the
package or above the bumps comes from the chip's budget.

Scan
----

The block has eight scan chains at the ports ``scan_in[7:0]`` and
``scan_out[7:0]``. Chain k runs through the top's own segment k and then
lane chain k of lanes 0 to 3. A chain holds about 3,390 flip-flops. Shift runs at 100 MHz on both clocks with ``test_mode``
and ``scan_en`` high. Each chain starts with about 160 flip-flops of the
``fab_clk`` domain, fed from ``scan_in``, followed by a lockup latch, and
ends in the ``core_clk`` domain at ``scan_out``. While ``scan_en`` is low
``scan_out`` is held low, so the chip sees no unknown there after reset.
The chip joins the chains
at these ports, in parallel or end to end, and places a lockup latch where
it joins chains on different clock trees.

Port timing
-----------

The port lists are in *Interface of Luffa-GUE*. The budgets below are the
sign-off's external delays, at SS, with a BUFx4 driver on every input and
4 fF on every output.

==================== ======== =========== ============
Ports                Clock    Input delay Output delay
==================== ======== =========== ============
``ing_*``, ``egr_*`` core_clk 470 ps      590 ps
``fab_*``            fab_clk  640 ps      640 ps
Other ports, func    core_clk 470 ps      590 ps
All ports, shift     both     2.0 ns      2.0 ns
==================== ======== =========== ============

So ``ing_ready`` leaves with the egress budget and ``egr_ready`` arrives
with the ingress budget. The minimum input delay is zero, and the block
repairs hold at FF against it.

Known risks
-----------

- The raised wire capacitance of the kit update took 28.7 ps of the
  lane's 37.7 ps setup slack at SS (``lane-eco-1``). A chip that adds
  load on the lane's paths, or a later kit change, has little room left.
- The frozen top's port register skew at SS is 56.3 ps against the 58.8 ps
  limit (``clean-signoff-8``). The chip's timing of the top's ports
  should use the views' own clock insertion, not an ideal clock.
- The changed-ID credits between lane and top (eight per lane) sustain one
  ID per lane per cycle while the credit loop stays within eight cycles.
  A longer loop would lower the throughput of workloads whose updates
  change their values.
