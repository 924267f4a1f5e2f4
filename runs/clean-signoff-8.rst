clean-signoff-8: make signoff from an empty build folder, the top on 12 threads
=================================================================================

The machine started with an empty cache, as for clean-signoff-6 and 7.
From an empty folder those runs would have taken an estimated nine to
ten hours, more than a session on this 15-core machine kind, and both
were stopped before the ECO'd top was judged. f687462 gives each level
its own thread count: the lane keeps 8, so its stage inputs and results
are unchanged, and the top's stages, which run alone or beside one
4-core sign-off run, take 12. The ECO'd top's sign-off run, which comes
after the last build stage, takes 12 cores (SIGNOFF_LAST_CORES).

A fresh clone of cd2a9ef, with build/ linked to an empty folder, ran
``make views LEVEL=gue_lane`` from 06:37; beside it a second clone of
f687462 sharing the build folder ran ``make synth LEVEL=gue_top`` (the
synthesis stage names no clone path, so its stamp holds for the first
clone). When both had ended, the first clone was moved to f687462 and
``make signoff`` started there at 07:52. It found every lane stage and
the top's synthesis unchanged and built the rest.

Stage times (s):

====================== ======= ======= ===================
Stage                  Lane    Top     clean-signoff-7
                       (8)     (12)    lane / top (8 / 8)
====================== ======= ======= ===================
Synthesis to CTS       236     668     335 / 984
Route                  4,100   4,101   5,092 / 7,239
Routed repair          83      5,373   135 / 8,128
ECO repair             97      3,899   121 / not ended
====================== ======= ======= ===================

The lane's detailed route took 1:04:44 of its 4,100 s (7:26:50 of CPU
time on 8 threads). clean-signoff-7's lane route, on the same thread
count and scripts, took 5,092 s; what it ran beside was not recorded,
and the difference was not looked into.

The lane
--------

The lane's branch ran while the top was placed and routed, with every
step passed::

  signoff: [lane] 2: SIGNOFF PASS gue_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  signoff: [lane] 3: SIGNOFF PASS gue_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  signoff: [lane] 4: check_targets: 7 passed, 0 failed
  signoff: [lane] 5: vt-mix: PASS, SLVT is 0.0% of cells, limit 35%
  signoff: [lane] 6: scan-shift: PASS, gue_lane
  signoff: [lane] 7: check_targets: 6 passed, 0 failed, 1 not judged
  signoff: [lane] 8: vt-mix: PASS, SLVT is 0.0% of cells, limit 35%
  signoff: [lane] 9: scan-shift: PASS, gue_lane

Steps 4 to 6 read the frozen lane, 7 to 9 the ECO'd one (8 chains of
632 to 633 flops). The item not judged is the starting utilization,
which check-targets judges on the placed database only. The figures
equal release 1.1's: setup +37.7 ps and hold +7.7 ps frozen, +9.0 ps
and +8.6 ps after the update; clock slew 38.1 and 40.5 ps; port register
skew 18.5 and 18.4 ps; static IR drop 0.799% (VDD) and 0.719% (VSS);
power 36.1 and 36.2 mW; 20,145 placed cells; DRC clean. The lane's ECO
changed no cell.

The top's route and routed repair
---------------------------------

The top's detailed route took 0:58:18 of its 4,101 s, with 10:04:07 of
CPU time on 12 threads, and ended with no marker. The repair before it
started from the same figures as in clean-signoff-7, so the placement,
tree and global route were not changed by the thread count::

  route: repair round 1 from setup WNS -192.2 ps, hold WNS -106.0 ps
  route: repair round 2 from setup WNS -165.8 ps, hold WNS -26.9 ps
  route: 592 nets with more than 150 um of guides
  repair: 130 slew and capacitance violations, setup WNS -33.2 ps, hold WNS 7.7 ps on the extracted wires
  repair: 171 cells new or resized, 331 nets routed again
  repair: DRT-1231 at g_skid\[0\].u_skid.slot_record\[82\]$_DFF_P_, its 5 routed nets are routed again
  repair: 52 markers left; the repair is undone there: 33 added buffers removed, 1 resized cells back to their routed master, 61 nets routed again
  size: 134 slew violations within the margin, 87 after sizing 16 drivers up; setup WNS -58.2 ps, hold WNS 12.5 ps on the extraction
  size: sizing changed 51 cells and swapped pins on 26 nets (setup WNS -39.3 ps on the global route), 114 nets routed again
  clock: 16 leaves with a register clock pin over 55 ps at TT (worst 135.3 ps), hold WNS 12.5 ps on the extracted route
  clock: hold WNS -39.6 ps, setup WNS 46.9 ps on the split route's extraction
  clock: hold repair changed 31 cells, 58 nets routed again

The detailed route differs from clean-signoff-7's from there on (-31.6 ps
on the extraction there, 57 markers at the undo), as it did between
clean-signoff-6 and 7 on one thread count.

The M7 reservation in the top's LEF
-----------------------------------

The frozen top's LEF as ``make signoff`` wrote it, checked as it was
written (paths shortened)::

  lef-m7: PASS, build/gue_top/gue_top.lef: 723 M7 obstructions in 63 of the 63 gaps between stripes, none over the 63 stripes

flow/abstract.tcl as of f922005, run outside the build folder on this
run's routed frozen top (``final.odb``), and the same check on its LEF::

  lef-m7: obstruction (0.000 0.000) (241.272 235.980) over the stripe at 0.000 to 1.280 um
  ...
  lef-m7: FAIL, .../frozen/gue_top.lef: 63 M7 shapes overlap the 63 reserved stripes

With their M7 obstructions left out, the two LEFs are equal line for line
(5,648 lines each).

The ECO'd top's LEF, as ``make signoff`` wrote it::

  lef-m7: PASS, build/gue_top_eco/gue_top.lef: 728 M7 obstructions in 63 of the 63 gaps between stripes, none over the 63 stripes

and f922005's script on the ECO'd top's ``final.odb``::

  lef-m7: obstruction (0.000 0.000) (241.272 235.980) over the stripe at 0.000 to 1.280 um
  ...
  lef-m7: FAIL, .../eco/gue_top.lef: 63 M7 shapes overlap the 63 reserved stripes

Again the two LEFs are equal line for line without their M7
obstructions (5,648 lines each).

The frozen top
--------------

``signoff run`` on 4 cores, beside the top's ECO::

  signoff: [frozen] 2: SIGNOFF PASS gue_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Setup +40.3 ps at SS, hold +10.6 ps, clock slew 47.8 ps, port register
skew 56.3 ps against 58.8 ps, static IR drop 1.34% (VDD) and 1.69%
(VSS), power 184.5 mW, DRC clean, 36,311 placed cells. Its DRC took
3,635 s of the run.

The frozen own checks::

  signoff: [frozen] 3: check_targets: 5 passed, 0 failed          (4_place.odb)
  signoff: [frozen] 4: check_targets: 5 passed, 0 failed          (final.odb)
  signoff: [frozen] 5: vt-mix: PASS, SLVT is 0.0% of cells, limit 35%
  signoff: [frozen] 6: scan-shift: PASS, gue_top
  signoff: [frozen] 7: fourstate: PASS                            (RTL and the routed netlists)
  signoff: [frozen] 8: flat-timing: shift FF PASS

Step 7's last line is Icarus's ``$finish``; its log has ``fourstate:
PASS`` for both views. check-targets found 8 chains of 860 to 862 flops,
692 ports on their planned edges and M7 reserved 32% to 35% across the
outline. Flat timing (step 8)::

  flat-timing: func SS setup WNS 41.5 ps TNS 0.0 ps, hold WNS 27.5 ps TNS 0.0 ps
  flat-timing: func FF setup WNS 296.5 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps
  flat-timing: shift SS setup WNS 435.6 ps TNS 0.0 ps, hold WNS 33.3 ps TNS 0.0 ps
  flat-timing: shift FF setup WNS 729.8 ps TNS 0.0 ps, hold WNS 11.0 ps TNS 0.0 ps

own-check-faults
----------------

Step 9 of the frozen branch failed::

  signoff: [frozen] FAILED make --no-print-directory own-check-faults

Its first eight bad inputs failed their checks as they must (chain
trace, banned-cell count, scan_out gate trace, macro placement, LEF,
check-targets on a damaged lane, and both Vt mix inputs)::

  FAIL chains: chain 5 broken after 24 flops; 837 flops on no chain, such as acc_data[100]$_DFF_P_
  banned-cells: FAIL, gue_lane has 1 banned instances, such as _15305_ (INVx1_ASAP7_75t_SL)
  scan-shift: FAIL, chain 0 breaks at net lane_scan_out[24] after 3388 flops
  macro-placement: FAIL, u_lane0 was ('gue_lane', 'FIXED', 432, 70740, 'N'), is ('gue_lane', 'FIXED', 486, 70740, 'N')
  lef-m7: FAIL, build/own_check_faults/covered_stripe.lef: 1 M7 shapes overlap the 63 reserved stripes
  FAIL keepouts: ... FAIL pins: 1 misses: upd_valid is not on the south edge ... FAIL chains: chain 3 broken after 1 flops
  vt-mix: FAIL, no flavour for 1 instances of SPARE_GATE (CORE)
  vt-mix: FAIL, SLVT is 80.0% of cells, limit 35%

The four-state bad input was then not written::

  error: no RESETN pin on core_rst_n at u_reset.u_core_rst_sync.u_first in build/gue_top/6_final.v

The script looked for core_rst_n on the synchronizer's pins by name. In
the routed netlist that own-check-faults reads, the port reaches them
through its buffer, on net port_core_rst_n5880, so this bad input had
never been written from a routed netlist. afe4109 takes the net that
both pins share and requires it to be a core_rst_n net. On this run's
routed netlist, by hand (``make fourstate`` on the damaged netlist, in a
scratch folder)::

  fourstate_no_core_reset: port_core_rst_n5880 cut from the core reset synchronizer
  fourstate: FAIL with 765 errors

The two bad inputs after it, which the failed step never reached, were
run by hand on this run's netlists with the scripts of f687462::

  scan_shift_damage: input_cut failed the check as it must
  scan_shift_damage: PASS
  flat-timing: FAIL, 40527 drivers with loads but without parasitics, among them u_lane0/_15305_/Y ...
  flat-timing: FAIL, cannot read .../flat_timing/missing.v
  flat-timing damage: the check failed on both damaged inputs

The top's ECO
-------------

The ECO's repair took 3,899 s on 12 threads::

  repair: 11 slew and capacitance violations, setup WNS 11.6 ps, hold WNS 12.6 ps on the extracted wires
  repair: 28 cells new or resized, 58 nets routed again
  undo: the routed repair left no marker, nothing to undo
  size: sizing changed 24 cells and swapped pins on 0 nets (setup WNS -72.6 ps on the global route), 48 nets routed again
  clock: 0 leaves with a register clock pin over 55 ps at TT (worst 51.8 ps), hold WNS 14.3 ps on the extracted route
  eco repair: port registers at SS, core_clk: 701 port registers, mean 458.3 ps, worst -59.5 ps at egr_data[23]$_DFF_P_/CLK
  eco repair: _07609_ (SDFHx1_ASAP7_75t_L) gets BUFx4_ASAP7_75t_R eco_slew_buf_1
  eco repair: net9994 (BUFx24_ASAP7_75t_R) gets BUFx24_ASAP7_75t_R eco_slew_buf_2
  eco repair: 16 clock leaves on clknet_0_u_egress.data_clk are delayed by BUFx12f_ASAP7_75t_L eco_skew_buf_3
  eco repair: setup WNS 43.1 ps, hold WNS 7.1 ps on the new buffers' extraction
  eco repair: port registers at SS, core_clk: 701 port registers, mean 458.7 ps, worst +48.2 ps at u_ingress.fence_hold$_SDFF_PN0_/CLK

The ECO'd top's branch, its sign-off run on 12 cores once every stage
was built::

  signoff: [eco] 1: SIGNOFF PASS gue_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
  signoff: [eco] 2: check_targets: 5 passed, 0 failed
  signoff: [eco] 3: vt-mix: PASS, SLVT is 0.0% of cells, limit 35%
  signoff: [eco] 4: scan-shift: PASS, gue_top
  signoff: [eco] 5: fourstate: PASS                               (the ECO'd routed netlists)
  signoff: [eco] 6: flat-timing: shift FF PASS

Setup +22.9 ps at SS (release 1.1: +32.4), hold +7.1 ps, clock slew
51.8 ps, port register skew 48.2 ps, static IR drop 1.35% (VDD) and
1.70% (VSS), power 185.0 mW, DRC clean, 36,340 placed cells; its
frozen-outline check found no change to the pins, their order or the
outline. The run took 23 minutes, of which DRC 1,392 s (3,635 s on 4
cores for the frozen top). check-targets on the ECO'd top found the
same 8 chains of 860 to 862 flops, 692 ports on their planned edges and
M7 reserved 32% to 35%. Flat timing of the ECO'd hierarchy (step 6)::

  flat-timing: func SS setup WNS 12.9 ps TNS 0.0 ps, hold WNS 25.8 ps TNS 0.0 ps
  flat-timing: func FF setup WNS 276.3 ps TNS 0.0 ps, hold WNS 7.1 ps TNS 0.0 ps
  flat-timing: shift SS setup WNS 410.5 ps TNS 0.0 ps, hold WNS 33.4 ps TNS 0.0 ps
  flat-timing: shift FF setup WNS 714.0 ps TNS 0.0 ps, hold WNS 11.4 ps TNS 0.0 ps

Both states at the end::

  signoff: [last] 1: banned-cells: gue_top PASS, no instance of the 49 banned cells among 438978 instances
  signoff: [last] 2: macro-placement: PASS, 10 macros keep place, orientation and status (build/gue_top_eco/6_final.def)
  signoff: 25 passed, 1 failed
  signoff: FAIL frozen.9 make --no-print-directory own-check-faults

The banned-cell count passed for the lane as well. ``make signoff``
started at 07:52 and ended at 12:15; with the lane's views and the top's
synthesis before it, the run took 5 h 38 min from the empty folder.
Steps 1 to 8 of the frozen branch and every step of the other branches
passed.

make signoff again at afe4109
-----------------------------

With afe4109 pulled into the same clone, ``make signoff
SIGNOFF_CORES=6 SIGNOFF_LAST_CORES=8`` (more cores for the sign-off
runs, since nothing was left to build) started at 12:17 and ended at
13:16. Every stage's inputs were unchanged (107 stages kept, none run),
and the sign-off phase ran in full::

  signoff: [frozen] 9: own-check-faults: PASS, the ten checks fail on their bad inputs
  signoff: [eco] 1: SIGNOFF PASS gue_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
  signoff: [frozen] 2: SIGNOFF PASS gue_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: [last] 1: banned-cells: gue_top PASS, no instance of the 49 banned cells among 438978 instances
  signoff: [last] 2: macro-placement: PASS, 10 macros keep place, orientation and status (build/gue_top_eco/6_final.def)
  signoff: 26 passed, 0 failed

Every other step passed with the same lines as in the first run, and
every figure of the four sign-off reports (report.json) equals the
first run's.

What was not run
----------------

``signoff run --release`` was not run on this build.
