clean-signoff-5: make signoff from a clean checkout with the routed clock step
=============================================================================

The ``make signoff`` of clean-signoff-4's clone and build folder, started
again after the clone was moved from 1c4b079 to 4a072b7, then to 628720a
(which changes only the ECO's makefile and records) and to 9d19db1 (the
pending list only). The stages before the lane's routed repair were kept
from clean-signoff-4, since their inputs are the same at those commits;
every later stage of both levels ran once, from committed files, on 8
cores. While the run built the top's ECO, ``signoff run`` was started by
hand (``env -u GUE_TEST_PINS``, own ``--out``, 7 cores) on the lane, the
lane's ECO and the frozen top that it had built; the run's own sign-off
phase had not started when this record was written.

Stage times: lane routed repair 39 s (the clock step found no leaf), top
route 4,941 s, top routed repair about 3,900 s (undo at 54 markers, 44
cells sized, 16 clock leaves split, 34 cells of hold repair).

::

  repair: 129 slew and capacitance violations, setup WNS -33.3 ps, hold WNS 7.6 ps on the extracted wires
  repair: 170 cells new or resized, 329 nets routed again
  repair: 54 markers left; the repair is undone there: 33 added buffers removed, 1 resized cells back to their routed master, 63 nets routed again
  size: sizing changed 44 cells and swapped pins on 36 nets (setup WNS -39.3 ps on the global route), 113 nets routed again
  clock: 16 leaves with a register clock pin over 55 ps at TT (worst 134.5 ps), hold WNS 12.5 ps on the extracted route
  clock: hold WNS -42.2 ps, setup WNS 65.4 ps on the split route's extraction
  clock: hold repair changed 34 cells, 64 nets routed again

========================== =============== =============== ===============
Item (sign-off)            gue_lane        gue_lane_eco    gue_top
========================== =============== =============== ===============
Verdict                    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup at SS                +37.7 ps        +9.0 ps         +46.4 ps
Hold (worst corner)        +7.7 ps         +8.6 ps         +9.9 ps
Clock slew at TT           38.1 ps         40.5 ps         47.8 ps
Port register skew at SS   18.5 ps         18.4 ps         56.5 ps
Static IR drop VDD / VSS   0.799 / 0.719%  0.799 / 0.719%  1.34 / 1.69%
Power                      36.1 mW         36.2 mW         184.5 mW
========================== =============== =============== ===============

The top's first run gave SIGNOFF FAIL for one item alone: the pending row
of its clock slew and port register skew, under which nothing failed any
more. Every other check of the frozen top passed (28 groups, DRC, LVS,
IR, mutants and gate-level simulation among them). The row was removed
(9d19db1) and the top's sign-off run again by hand: SIGNOFF PASS, 29
groups passed (lock, frozen, antenna, rebuilt and faults not applicable).
The run's own sign-off phase gave SIGNOFF PASS for the lane and the
lane's ECO; its runs of the two tops and its own checks (four-state reset
passed by then) had not ended when this record was written.

The top's ECO: the routed repair changed 27 cells and routed 53 nets
again, the routed sizing sized 24 drivers (48 nets), the clock step found
no leaf over 55 ps at TT (worst 51.7 ps), and the last step buffered the
nets over the slew margin and delayed the egress data leaves (after it: no
net within the slew margin, port registers within 48.1 ps of the mean at
SS by its own reading). Its first sign-off run by hand failed electrical
and clocks only on the pending rows under which nothing failed; by the
time of this record it had also passed size, design, structure, frozen,
parasitics, slack, corners, grid, placement, crossings, bench, LVS,
exceptions, constrained, sdc and coverage, with the other groups still
running. The rows were removed (ee03643) and a second run started; it had
not ended either.
