top-signoff-3: the top on its second power grid
===============================================

``signoff run signoff/gue_top.toml --record`` with every check, on the
route of ``top-route-3`` (commit 75e526b) and the views of
``lane-signoff-2``. It took about 20 minutes on 14 cores, most of it in DRC.
Verdict::

  SIGNOFF FAIL gue_top (not signed off): 21 passed; failed: ir, drc, lvs, constrained, exceptions; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

IR, constrained and exceptions failed only on their pending rows, since
nothing fails under them any more; the rows are removed. The record check
wrote the top's first row of figures into runs/signoff.csv.

============================ ==================== ====================
Figure                       top-signoff-1        top-signoff-3
============================ ==================== ====================
IR drop, VDD                 6.95%                1.55%
IR drop, VSS                 5.37%                1.69%
Setup at SS                  -50.2 ps, 15 ends    -27.4 ps, 1 end
Hold at FF                   -16.3 ps, 6 ends     -20.0 ps, 1 end
Slew misses at SS            142 (worst 1.429 ns) 57 (worst 0.495 ns)
Ports without a buffer       12                   0
Port register skew, SS       141.4 ps             104.0 ps
Clock slew at TT             144.6 ps, 35 pins    109.9 ps, 14 pins
Unbounded scan crossings     8 each way           0
Exceptions matching no path  1                    0
Power                        184.1 mW             184.2 mW
============================ ==================== ====================

Both IR figures are now within the top's 2.2% share; the worst points are
a clock leaf in the band (VDD) and lane 2's pins (VSS).

LVS and DRC failed on one item each::

  fail gds/cells: 1 cells differ between the GDS and the database: gue_lane is not drawn as in its library

The top's DEF now holds a via that the lane's DEF holds too
(``VIA56_3_2_66_58``), drawn 27% taller than the lane's. The
GDS writer reads the lanes' GDS into the layout that the DEF reader has
filled, so the two via cells of that name became one, and the lane's cell
changed. ``flow/gds.py`` now gives this level's own via cells the level's
name as a prefix wherever a library holds the same name. The deck itself
found no rule broken beyond those that stock blocks break (120 of 600
windows), and the V7.AUX.1 markers of ``top-signoff-2`` are gone. LVS and
DRC pass on the rewritten GDS (*top-signoff-4*).

The setup miss is the ingress clock gate's enable, now one endpoint. The
hold miss is one scan path between two skid buffers, which the flow's
repair on extracted wires would have taken, had its reroute converged
(*top-route-3*). Flat timing of the hierarchy on the same route reads the
same two figures (-27.4 ps at SS, -20.0 ps at FF, functional); shift
passes. The scan shift simulation passes through all eight top chains from
zeros, ones and a random start, and SLVT is 0.0% of the top's cells.
