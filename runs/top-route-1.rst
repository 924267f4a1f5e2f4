top-route-1: the top's clock tree and a first, dirty route
==========================================================

``make route LEVEL=gue_top`` against the routed lane's views
(``lane-signoff-1``), with placement density 0.50, at most five extra
congestion iterations in global routing, routing through its overflow, no
repair on the global-route wires and detailed routing stopped after its
second iteration (``-droute_end_iter 1``). Two earlier attempts were
stopped: one whose global routing ran 50 extra congestion iterations of
about a minute each, and one whose ``repair_design`` on the congested
global route ran for half an hour on one thread without finishing its
first iteration. Its first detailed iteration ended with 183,322 router
markers after 24 minutes on eight threads.

Clock tree
----------

With the lanes' clock pins as sinks, the tree builder balanced the top's
registers against the lanes' insertion delay by putting hundreds of delay
buffers ahead of them; a trial on the placed lane's views read 3.6 ns of
latency at a top register::

  delaybuf_870_core_clk/Y ... delaybuf_903_core_clk/Y   (17 ps each)
  clock network delay (propagated)   3686.70

The lane pins now leave the tree builder's input and get a short tree of
their own (a root ``BUFx12f`` amid the pins and one beside each pin), and
a delay line of ``BUFx4`` stages goes ahead of the top's own tree, sized
in the repair stage from the lanes' insertion delay at SS::

  cts: lanes' registers at 460.0 ps (pins 178.7 ps, insertion 281.3 ps),
       top's registers at 443.2 ps after 3 delay buffers

The top's registers then sit 17 ps ahead of the lanes' on average. After
repair (1,639 hold buffers) the estimate is -11.7 ps of setup at SS, on
the ``scan_out`` ports, whose lane outputs drive 49 fF across the top
without a buffer, and +7.9 ps of hold at FF.

Band congestion
---------------

The placement check already overflowed, mostly on M6, between x = 60 and
110 um across the whole height of the band, which is where the two spill
RAMs (16.7 x 42 um each, M1 to M4 blocked) stand side by side::

  M6              401073        121338           30.25%             5 /  0 / 2407
  Total          2895025        678807           23.45%            11 /  2 / 2707

Every horizontal net that crosses the middle of the band must pass over
the RAMs on M6. A lower placement density (0.50 against 0.62) made it
worse (2,707 overflows against 1,944). With the flow's 0.25 layer
adjustment, global routing left::

  M2              364835        166338           45.59%             7 /  1 / 9293
  M3              501829        222884           44.41%             1 /  5 / 14620
  M6              272966        112648           41.27%             9 /  0 / 7569
  Total          2092027        749655           35.83%            28 / 12 / 38745

The cure is in the floorplan, not in the settings: the spill RAMs need a
position that leaves the band's horizontal layers free across its middle,
for example turned so that they stand along the band's south edge, or
split to the two ends of the crossbar. That has not been tried.

Result
------

Detailed routing ended its second iteration with 54,591 router markers
(183,322 after the first), then fill and the views followed. Flat timing
of the hierarchy (``make flat-timing``, both netlists, each lane's SPEF
under its instance) on this route:

============ ================= ================= ============ ============
Mode, corner Setup WNS         Setup TNS         Hold WNS     Hold TNS
============ ================= ================= ============ ============
func, SS     -265.1 ps         -7,810.8 ps       -15.4 ps     -123.9 ps
func, FF     +66.0 ps          0                 -46.7 ps     -2,776.7 ps
shift, SS    +326.2 ps         0                 -12.9 ps     -34.7 ps
shift, FF    +638.6 ps         0                 -21.3 ps     -158.1 ps
============ ================= ================= ============ ============

The worst setup path at SS starts at lane 0's ``chg_valid`` pin register
and crosses the top to a ``VERTEX_BASE`` register through the fence logic.
Two repair buffers on the way take 145 and 297 ps on long wires, and the
lane's register sees its clock 72 ps after the top's (548 against
475 ps), so the delay line is short by that much in flat timing. None of
this has had the repair on routed wires that the lane had::

  u_lane0/chg_valid$_SDFF_PN0_/CLK    547.75
  place5757/Y (BUFx3_ASAP7_75t_R)    297.04  1102.88
  _32027_/Y (OA211x2_ASAP7_75t_L)    279.47  1874.20
  u_config.vertex_base[4]$_SDFFE_PN0P_/CLK   clock 475.31
  slack -265.09

The flat timing check was seen to fail on bad inputs
(``tests/cases/flat_timing_damage.sh``): with the lane's SPEF cut in half
it reported 40,523 drivers with loads but without parasitics, and with the
lane netlist missing it stopped at the unreadable file.

The top's own ``signoff run`` on this route was started before this record
was committed; at that time lock, size, grid, crossings, design, bench and
coverage had passed, structure had failed on the eight lockup latches (now
allowed with their reason), and equivalence on the lanes' scan inputs (in
signoff/pending). Its other checks had not reported.
