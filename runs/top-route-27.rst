top-route-27: the failing clock leaves moved to M4 and M5 by their guides
=========================================================================

The fix that top-route-26 pointed to, as a probe by a script outside the
repository on top-route-22's routed top, on 7 cores beside the
clean-checkout run.

Change
------

The 18 leaf nets with a register clock pin over 55 ps at TT lost their
wires and were routed again in an incremental global route. Their guides
were then rewritten before the incremental detailed route: every M2 guide
away from a pin moved to M4 and every M3 guide to M5 (same directions),
and the guides at pins kept their layers and gained the layers up to M5::

  leaf: guides before M2 530 M3 432 M4 175 M1 195 M5 128 M6 35 M7 1
  leaf: guides after M4 928 M5 872 M3 370 M1 195 M2 344 M6 35 M7 1

The router went 371, 2, 0 markers, and the leaf of top-route-26 came out
with 63.2 um on M5, 37.3 um on M4, 23.2 um on M3 and 1.2 um on M2 (it had
63.1 um on M3 and 14.4 um on M2).

Result
------

=============================================== ============ ============
Clock pin slew at TT (extracted, OpenSTA)       top-route-22 top-route-27
=============================================== ============ ============
``g_skid[3].u_skid.entry[39]``                  133.4 ps     131.5 ps
``g_skid[3].u_skid.entry[209]``                 123.9 ps     113.2 ps
``u_spill.pending_lane[0]``                     131.8 ps     136.4 ps
Register clock pins over 60 ps                  111          105
=============================================== ============ ============

The path to ``entry[39]`` shows why: the ``BUFx12f`` leaf driver leaves a
12.9 ps edge, and the 13 registers and about 120 um of wire round the low
spill RAM's south end add 37.6 ps of wire delay and bring the edge to
124.9 ps. With the wire's resistance cut by about a third (4.7 to 3.3 kohm
in all by the flow's layer RC) the slew fell by 2 ps, so the length of the leaf and its load, not its layers, set the
slew. The layer finding of top-route-26 is therefore not the cause. The
miss needs the leaf split, a driver for the registers on each side of the
RAM, or those registers kept to one side.

A ``signoff run --only timing`` on this database ran with the flow's
``GUE_TEST_PINS=free`` left in its environment, which leaves the test
pins unconstrained and gave the spurious port register and crossing
failures seen in earlier partial runs; its clock slew item read 136.4 ps
on 101 pins, in line with the table.
