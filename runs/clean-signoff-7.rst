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
Routed repair          135     running
ECO repair             121     not run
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
same machine kind. Its route stage and the routed repair, as far as
they had run when this record was written::

  route: repair round 1 from setup WNS -192.2 ps, hold WNS -106.0 ps
  route: repair round 2 from setup WNS -165.8 ps, hold WNS -26.9 ps
  route: 592 nets with more than 150 um of guides
  repair: 130 slew and capacitance violations, setup WNS -31.6 ps, hold WNS 7.6 ps on the extracted wires
  repair: 171 cells new or resized, 331 nets routed again
  repair: DRT-1231 at g_skid\[0\].u_skid.slot_record\[82\]$_DFF_P_, its 5 routed nets are routed again
  repair: 57 markers left; the repair is undone there: 32 added buffers removed, 1 resized cells back to their routed master, 61 nets routed again
  size: 134 slew violations within the margin, 87 after sizing 16 drivers up; setup WNS -59.1 ps, hold WNS 12.5 ps on the extraction
  size: sizing changed 51 cells and swapped pins on 26 nets (setup WNS -39.3 ps on the global route), 114 nets routed again

The route again differs from clean-signoff-6's (130 violations and a
setup WNS of -30.9 ps on the extraction there, 43 markers at the undo,
44 cells sized) and clean-signoff-5's, though the stages before it ran
with the same scripts and thread count; the same DRT-1231 restart at
g_skid[0] came back.

What was not run
----------------

At the time of this record the routed clock step of the top's routed
repair was running. Not run yet: the top's finish, views and ECO, both
top sign-off runs, every own check at the top in both states (check-targets,
Vt mix, scan shift, four-state, flat timing), own-check-faults, the
banned-cell count and the macro check, and the f922005 LEF script on this
run's routed top (clean-signoff-6's record has its lines for both states).
