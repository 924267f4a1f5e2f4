top-signoff-2: every check on the clean top
============================================

``signoff run signoff/gue_top.toml`` with every check, on the route of
``top-route-2`` and the views of ``lane-signoff-2``, from a clean clone of
commit fcfe7d6 with copies of both levels' build folders. The clone held no
result of the lane's own sign-off run. Verdict::

  SIGNOFF FAIL gue_top (not signed off): 21 passed; failed: drc, levels, record; open: ir, slack, clocks, electrical, constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults

The run took 40 minutes on six cores. The checks that ``top-signoff-1``
left out all ran here:

============ ====== ==========================================================
Check        Result Figures
============ ====== ==========================================================
bench        pass   6 of 6 runs, 4.0 updates a cycle on the workload
gatesim      pass   24 of 24 runs on the synthesized netlist, from three seeds and all ones
mutants      pass   29 of 30 of all, 14 of 20 of the control draw
coverage     pass   100% of lines, 99.2% of branches
rtl          pass   equivalent with scan_en, test_mode and the lanes' scan_in held at 0
drc          fail   7 markers of V7.AUX.1 ("V7 must be inside M7 and M8") at
                    (17.93, 147.94) on 120 of the die's 600 windows; 71,442
                    markers in 18 rules that stock blocks also break
levels       fail   no run in this clone had judged the lane's GDS
record       error  runs/signoff.csv has no row for gue_top
============ ====== ==========================================================

The other checks repeat ``top-signoff-1`` exactly, except the IR drop and
power, which are lower (4.11% on VDD and 4.19% on VSS, 39.5 mW) because
without the lane's own sign-off result the lanes count as drawing nothing.
Those two figures therefore do not stand; ``top-signoff-1``'s 6.95% does.

The DRC markers sit under one via of the top's grid, written in the DEF as
``via7_8_544_20_1_7``: where a lane's M7 strap ends at the lane's north
edge (y = 147.966 um), it overlaps an M8 strap by only 20 nm, and the grid
generator still put a row of seven cuts there. The grid of ``top-route-3``
moves the M8 straps, and its only partial M7 to M8 vias are 320 nm and
1,608 nm tall.

The ``levels`` and ``record`` failures belong to this clone: the lane's
sign-off result lives in the main build folder, and the top's first
recorded run is still to come.
