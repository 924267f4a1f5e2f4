clean-signoff-7: make signoff from an empty build folder, its sign-off phase in branches
========================================================================================

The machine started with an empty cache again, so none of clean-signoff-6's
databases was left. A fresh clone of 7336dbf, with build/ linked to an
empty folder, ran ``make finish LEVEL=gue_lane`` and ``make synth
LEVEL=gue_top``; that run was stopped in the lane's clock tree, the clone
was moved to 2b5ecf4 and ``make signoff`` started there on 8 threads. It
was stopped once more, 30 minutes into the sign-off phase, when the
lane's two scan-shift steps stopped with exit 127 (scripts/signoff.sh had
set MAKE in the environment, which Verilator runs as one command name),
and started again at 69a7121. Each stop kept every finished stage, whose
inputs were unchanged: synthesis to placement of the lane, the whole lane
and the top's synthesis to power grid, the second time.

2b5ecf4 splits the sign-off phase of ``make signoff`` into branches
(scripts/signoff.sh): the lane's ECO, its two sign-off runs and its own
checks in both states run while the top routes, and the top's frozen
views, sign-off run and own checks while its ECO runs. Stage inputs are
those of 7336dbf; only the Makefile's sign-off recipe and the new script
differ.

Stage times (s), on a machine of the same kind as clean-signoff-6's:

====================== ======= =======
Stage                  Lane    Top
====================== ======= =======
Synthesis to CTS       335     984
Route                  5,092   7,239
Routed repair          135     8,128
ECO repair             121     running
====================== ======= =======

The lane
--------

The lane's branch ended at 00:35, 25 minutes after it started, with every
step passed::

  signoff: [lane] 2: SIGNOFF PASS gue_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  signoff: [lane] 3: SIGNOFF PASS gue_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  signoff: [lane] 4: check_targets: 7 passed, 0 failed
  signoff: [lane] 5: vt-mix: PASS, SLVT is 0.0% of cells, limit 35%
  signoff: [lane] 6: scan-shift: PASS, gue_lane
  signoff: [lane] 7: check_targets: 6 passed, 0 failed, 1 not judged
  signoff: [lane] 8: vt-mix: PASS, SLVT is 0.0% of cells, limit 35%
  signoff: [lane] 9: scan-shift: PASS, gue_lane

Steps 4 to 6 read the frozen lane, 7 to 9 the ECO'd one. The one item
not judged is the starting utilization, which check-targets judges on
the placed database only (51.8% there in clean-signoff-6).

The sign-off figures equal clean-signoff-5's (release 1.1) and
clean-signoff-6's: setup +37.7 ps and hold +7.7 ps frozen, +9.0 ps and
+8.6 ps after the update; clock slew 38.1 and 40.5 ps; port register
skew 18.5 and 18.4 ps; static IR drop 0.799%; power 36.1 and 36.2 mW;
20,145 placed cells; DRC clean. The lane's ECO changed no cell.

The top
-------

The top's route took 7,239 s, against 6,019 s in clean-signoff-6 on the
same machine kind, and its routed repair 8,128 s::

  route: repair round 1 from setup WNS -192.2 ps, hold WNS -106.0 ps
  route: repair round 2 from setup WNS -165.8 ps, hold WNS -26.9 ps
  route: 592 nets with more than 150 um of guides
  repair: 130 slew and capacitance violations, setup WNS -31.6 ps, hold WNS 7.6 ps on the extracted wires
  repair: 171 cells new or resized, 331 nets routed again
  repair: DRT-1231 at g_skid\[0\].u_skid.slot_record\[82\]$_DFF_P_, its 5 routed nets are routed again
  repair: 57 markers left; the repair is undone there: 32 added buffers removed, 1 resized cells back to their routed master, 61 nets routed again
  size: 134 slew violations within the margin, 87 after sizing 16 drivers up; setup WNS -59.1 ps, hold WNS 12.5 ps on the extraction
  size: sizing changed 51 cells and swapped pins on 26 nets (setup WNS -39.3 ps on the global route), 114 nets routed again
  clock: 16 leaves with a register clock pin over 55 ps at TT (worst 133.8 ps), hold WNS 12.5 ps on the extracted route
  clock: hold WNS -39.5 ps, setup WNS 45.2 ps on the split route's extraction
  clock: hold repair changed 31 cells, 58 nets routed again

The route again differs from clean-signoff-6's (130 violations and a
setup WNS of -30.9 ps on the extraction there, 43 markers at the undo,
44 cells sized, 38 cells of hold repair) and clean-signoff-5's, though
the stages before it ran with the same scripts and thread count; the
same DRT-1231 restart at g_skid[0] came back.

The M7 reservation in the top's LEF
-----------------------------------

The frozen top's LEF as ``make signoff`` wrote it, checked as it was
written (paths shortened)::

  lef-m7: PASS, build/gue_top/gue_top.lef: 719 M7 obstructions in 63 of the 63 gaps between stripes, none over the 63 stripes

flow/abstract.tcl as of f922005, run outside the build folder on this
run's routed frozen top (``final.odb``), and the same check on its LEF::

  lef-m7: obstruction (0.000 0.000) (241.272 235.980) over the stripe at 0.000 to 1.280 um
  ...
  lef-m7: FAIL, .../frozen/gue_top.lef: 63 M7 shapes overlap the 63 reserved stripes

With the M7 obstructions left out, the two LEFs are equal line for line
(5,648 lines each). The ECO'd top's LEF had not been written when this
record was made; clean-signoff-6's record has both states.

The frozen top's sign-off run
-----------------------------

Started with the frozen branch at 04:50, on 4 cores beside the top's
ECO::

  signoff: [frozen] 2: SIGNOFF PASS gue_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Setup +39.8 ps at SS (release 1.1: +46.4), hold +10.4 ps (+9.9), clock
slew 47.9 ps (47.8), port register skew 56.6 ps against 58.8 (56.5),
static IR drop 1.69% at worst (1.69%), power 184.5 mW, DRC clean,
36,312 placed cells.

The top's frozen own checks
---------------------------

The frozen branch started when the routed repair ended, beside the
top's ECO, and its checks that had ended when this record was written
all passed::

  signoff: [frozen] 3: check_targets: 5 passed, 0 failed          (4_place.odb)
  signoff: [frozen] 4: check_targets: 5 passed, 0 failed          (final.odb)
  signoff: [frozen] 5: vt-mix: PASS, SLVT is 0.0% of cells, limit 35%
  signoff: [frozen] 6: scan-shift: PASS, gue_top
  signoff: [frozen] 7: fourstate: PASS                            (RTL and the routed netlists)

check-targets found 8 chains of 860 to 862 flops of the top's own, 692
ports on their planned edges, and M7 reserved 32% to 35% across the
outline. Flat timing of the frozen hierarchy passed at both corners in
both modes (step 8)::

  flat-timing: func SS setup WNS 41.5 ps TNS 0.0 ps, hold WNS 27.5 ps TNS 0.0 ps
  flat-timing: func FF setup WNS 295.2 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps
  flat-timing: shift SS setup WNS 437.3 ps TNS 0.0 ps, hold WNS 33.3 ps TNS 0.0 ps
  flat-timing: shift FF setup WNS 731.4 ps TNS 0.0 ps, hold WNS 11.0 ps TNS 0.0 ps

Setup equals release 1.1's (+41.5 ps); hold at FF is 6.1 ps against its
7.0 ps, as the top's route is not the same.

What was not run
----------------

When this record was written, the top's ECO repair was running. Not
run: the ECO'd top's views and sign-off run, every own check of the
ECO'd top (check-targets, Vt mix, scan shift, four-state, flat timing),
own-check-faults, the banned-cell count and the macro check, and
f922005's LEF script on the ECO'd top.
