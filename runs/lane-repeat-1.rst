lane-repeat-1: the lane rebuilt from an empty folder, compared byte for byte
=========================================================================

A fresh clone of ecfe747 with build/ linked to an empty folder, on 7 and
then 8 cores (the stage settings fix the thread count at 8)::

  make finish LEVEL=gue_lane

The first attempt was ended by the kernel's out-of-memory killer in
detailed routing (the route takes about 12 GB, and two top sign-off runs
were running beside it); ``make finish`` was then run again, which kept
the stages up to the clock tree's repair and ran the rest. Stage times:
synthesis 22 s, floorplan 5 s, power grid 17 s, placement 110 s, clock
tree 33 s, its repair 58 s, route 3,554 s, routed repair 85 s, finish
10 s.

Each output was compared with clean-signoff-5's, the lane of release 1.1:

======================= =========================================
File                    Against clean-signoff-5
======================= =========================================
1_synth.v               equal
2_floorplan.odb         equal
3_pdn.odb               equal
4_place.odb             equal
5_cts.odb               equal
5_cts_repair.odb        equal
6_final.odb (route)     equal
6_repaired.odb          equal
final.odb               equal
6_final.v               equal
6_final.def             equal
6_final.spef            equal but for its ``*DATE`` line
======================= =========================================

The route's violation counts matched clean-signoff-5's log pass for pass.
So the lane of release 1.1 is rebuilt exactly from the committed files at
a fixed thread count, even though clean-signoff-5 kept its stages up to
the route from clean-signoff-4 (1c4b079), built the rest at later
commits, and ran beside other runs. The top was not rebuilt this way;
its detailed route did not repeat byte for byte beside other runs in
earlier trials.
