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

========================== =============== =============== =============== ===============
Item (sign-off)            gue_lane        gue_lane_eco    gue_top         gue_top_eco
========================== =============== =============== =============== ===============
Verdict                    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup at SS                +37.7 ps        +9.0 ps         +46.4 ps        +32.4 ps
Hold (worst corner)        +7.7 ps         +8.6 ps         +9.9 ps         +7.1 ps
Clock slew at TT           38.1 ps         40.5 ps         47.8 ps         51.7 ps
Port register skew at SS   18.5 ps         18.4 ps         56.5 ps         48.1 ps
Static IR drop VDD / VSS   0.799 / 0.719%  0.799 / 0.719%  1.34 / 1.69%    1.35 / 1.70%
Power                      36.1 mW         36.2 mW         184.5 mW        185.0 mW
Cells added (ECO)          --              0               --              30
Cells resized (ECO)        --              0               --              25
Cells moved (ECO)          --              0               --              13
Nets routed again (ECO)    --              0               --              110
========================== =============== =============== =============== ===============

The four columns are the run's own sign-off phase in its last ``make
signoff`` (see below); the frozen columns equal the runs by hand that this
record first gave. The ECO rows are the sign-off run's own figures
(cells_added, cells_resized, cells_moved, nets_rerouted) against the frozen
routed database of the level.

The top's first run by hand gave SIGNOFF FAIL for one item alone: the
pending row of its clock slew and port register skew, under which nothing
failed any more. Every other check of the frozen top passed (28 groups,
DRC, LVS, IR, mutants and gate-level simulation among them). The row was
removed (9d19db1) and the top's sign-off run again by hand: SIGNOFF PASS,
29 groups passed (lock, frozen, antenna, rebuilt and faults not
applicable). The ECO'd top's first run by hand failed electrical and
clocks only on its pending rows, under which nothing failed; the rows
were removed (ee03643). Those runs by hand, and the run's first sign-off
phase, were stopped before the tops' runs and
the own checks had finished.

The top's ECO
-------------

The routed repair read setup +35.2 ps and hold +13.3 ps on the extracted
frozen route with the updated kit, with 12 slew and capacitance
violations; it changed 27 cells and routed 53 nets again. The routed
sizing sized 24 drivers (48 nets), the clock step found no leaf over
55 ps at TT (worst 51.7 ps), and the last step::

  eco repair: 3 nets with a cell pin within 5% of the slew limit, setup WNS 43.6 ps, hold WNS 14.0 ps on the extracted route
  eco repair: port registers at SS, core_clk: 701 port registers, mean 456.5 ps, worst -59.7 ps at egr_data[23]$_DFF_P_/CLK
  eco repair: _07609_ (SDFHx1_ASAP7_75t_L) gets BUFx4_ASAP7_75t_R eco_slew_buf_1
  eco repair: net9994 (BUFx24_ASAP7_75t_R) gets BUFx24_ASAP7_75t_R eco_slew_buf_2
  eco repair: _07613_ (SDFHx1_ASAP7_75t_L) gets BUFx4_ASAP7_75t_R eco_slew_buf_3
  eco repair: 16 clock leaves on clknet_0_u_egress.data_clk are delayed by BUFx12f_ASAP7_75t_L eco_skew_buf_4
  eco repair: setup WNS 43.6 ps, hold WNS 7.1 ps on the new buffers' extraction
  eco repair: 0 nets with a cell pin within the slew margin after the step
  eco repair: port registers at SS, core_clk: 701 port registers, mean 456.8 ps, worst +48.1 ps at u_ingress.fence_hold$_SDFF_PN0_/CLK

Sign-off then read setup +32.4 ps and hold +7.1 ps. The lane's ECO
changed no cell: its repair read setup +9.0 ps and hold +8.6 ps on the
extracted route with the updated kit, and sign-off reads the same.

The last make signoff
---------------------

Later the clone was moved to efe6651 (records only) and
``make signoff`` run again on 12 cores. Every stage of both levels in
both states reported ``inputs unchanged``, so the databases and views are
those described above; the sign-off phase ran in full::

  signoff: run 1: SIGNOFF PASS gue_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  signoff: run 2: SIGNOFF PASS gue_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  signoff: run 3: SIGNOFF PASS gue_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: run 4: SIGNOFF PASS gue_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
  signoff: 17 passed, 0 failed

The same ``make signoff`` at ecfe747, whose makefile makes flat timing
build the netlists and parasitics that it reads (dfea5c3), again kept
every stage (187 stages reported ``inputs unchanged``) and ended the same
way: four SIGNOFF PASS lines as above and ``signoff: 17 passed, 0
failed``, with the same figures.

The 13 own checks passed: check-targets at both levels and on the
routed top, the Vt mix at both levels, the four-state reset run, scan
shift at both levels, flat timing in both states, the banned-cell count,
the macro placement check and ``own-check-faults``. The lock check is not
applicable in that clone, which is not the project's working copy.
Flat timing of the whole hierarchy (each lane's parasitics under its
instance)::

  frozen   func SS setup WNS 41.5 ps, hold WNS 27.5 ps; func FF hold WNS 7.0 ps; shift SS hold 33.3 ps, shift FF hold 11.0 ps
  updated  func SS setup WNS 12.9 ps, hold WNS 25.8 ps; func FF hold WNS 7.1 ps; shift SS hold 33.4 ps, shift FF hold 11.4 ps
  568 clock gates, enable slack at SS from 41.5 ps (frozen)

Record and release runs
-----------------------

From the project's working copy at ecfe747, with build/ linked to this
run's folder, ``signoff run --record`` on the four configurations gave
SIGNOFF PASS (lock passing; record not applicable in a recording run) and
wrote runs/signoff.csv (ecfe747). ``signoff run --release`` then gave::

  SIGNOFF PASS gue_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS gue_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS gue_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS gue_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each top's release run took about 2,400 s on 4 cores (``-j 4``), with the
four runs side by side; DRC and mutants ended last. These runs and their
databases are release 1.1.
