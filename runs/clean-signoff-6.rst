clean-signoff-6: make signoff with the top's LEF mended and the own checks in both states
=========================================================================================

The machine started with an empty cache, so no database of release 1.1
was left. A fresh clone of f922005 with build/ linked to an empty folder
ran ``make finish LEVEL=gue_lane`` and ``make synth LEVEL=gue_top``; the
clone was then moved to 0a3a910, whose stage inputs up to that point are
the same, and ``make signoff`` started there on 8 cores. Later commits
were pulled into the clone while it ran, none of them changing an input of
a stage already built:

- cab486e (during the top's placement): check-targets judges the lane's
  starting utilization on the placed database only.
- b433b37 (during the top's ECO repair): the LEF's bloated layers are
  written before the M7 blockages are removed. The frozen views of both
  levels and the lane's ECO'd views had been written by d545833's script;
  the top's ECO'd views were written by b433b37's.

``make eco-views LEVEL=gue_lane`` was run by hand in the same clone during
the top's route, and ``make signoff`` then kept those stages. The lane's
ECO checks were run by hand at that point too (check-targets-eco,
vt-mix-eco and scan-shift-eco, all passed).

Stage times (s), on a machine about 1.3 times slower than clean-signoff-5's:

====================== ======= =======
Stage                  Lane    Top
====================== ======= =======
Synthesis to CTS       285     749
Route                  4,463   6,019
Routed repair          115     7,700
ECO repair             107     4,461
====================== ======= =======

The top's routed repair::

  repair: 130 slew and capacitance violations, setup WNS -30.9 ps, hold WNS 7.6 ps on the extracted wires
  repair: 170 cells new or resized, 329 nets routed again
  repair: DRT-1231 at g_skid\[0\].u_skid.slot_record\[82\]$_DFF_P_, its 5 routed nets are routed again
  repair: 43 markers left; the repair is undone there: 32 added buffers removed, 1 resized cells back to their routed master, 59 nets routed again
  size: sizing changed 44 cells and swapped pins on 37 nets (setup WNS -39.3 ps on the global route), 112 nets routed again
  clock: 16 leaves with a register clock pin over 55 ps at TT (worst 134.1 ps), hold WNS 12.5 ps on the extracted route
  clock: hold WNS -43.9 ps, setup WNS 64.5 ps on the split route's extraction
  clock: hold repair changed 38 cells, 71 nets routed again

The top's route differs from clean-signoff-5's (43 markers at the undo
against 54, a DRT-1231 restart that clean-signoff-5 did not have), as the
top's detailed route has not repeated byte for byte before. The lane's
ECO read setup +9.0 ps and hold +8.6 ps, as in clean-signoff-5, and
changed no cell. The top's ECO::

  repair: 16 slew and capacitance violations, setup WNS 40.1 ps, hold WNS 13.0 ps on the extracted wires
  repair: 29 cells new or resized, 54 nets routed again
  size: sizing changed 25 cells and swapped pins on 0 nets (setup WNS -72.6 ps on the global route), 50 nets routed again
  clock: 0 leaves with a register clock pin over 55 ps at TT (worst 52.1 ps), hold WNS 14.7 ps on the extracted route
  eco repair: port registers at SS, core_clk: 701 port registers, mean 456.4 ps, worst -59.5 ps at egr_data[23]$_DFF_P_/CLK
  eco repair: 16 clock leaves on clknet_0_u_egress.data_clk are delayed by BUFx12f_ASAP7_75t_L eco_skew_buf_4
  eco repair: the clock leaf driver clkbuf_leaf_2_core_clk_regs is sized up to BUFx10_ASAP7_75t_L
  eco repair: 1 nets with a cell pin within the slew margin after the step
  eco repair: port registers at SS, core_clk: 701 port registers, mean 456.7 ps, worst +46.1 ps at u_ingress.fence_hold$_SDFF_PN0_/CLK

The M7 reservation in the top's LEF
-----------------------------------

flow/abstract.tcl as of f922005, run by hand on this run's routed frozen
top (``final.odb``), and the check on its LEF (the ECO'd top gave the same
lines)::

  lef-m7: obstruction (0.000 0.000) (241.272 235.980) over the stripe at 0.000 to 1.280 um
  lef-m7: obstruction (0.000 0.000) (241.272 235.980) over the stripe at 3.840 to 5.120 um
  ...
  lef-m7: obstruction (0.000 0.000) (241.272 235.980) over the stripe at 34.560 to 35.840 um
  lef-m7: FAIL, .../frozen/gue_top.lef: 63 M7 shapes overlap the 63 reserved stripes

The LEF that ``make signoff`` wrote, checked as it was written (paths shortened)::

  lef-m7: PASS, build/gue_top/gue_top.lef: 717 M7 obstructions in 63 of the 63 gaps between stripes, none over the 63 stripes
  lef-m7: PASS, build/gue_top_eco/gue_top.lef: 722 M7 obstructions in 63 of the 63 gaps between stripes, none over the 63 stripes
  lef-m7: PASS, build/gue_lane/gue_lane.lef has no M7 shape
  lef-m7: PASS, build/gue_lane_eco/gue_lane.lef has no M7 shape

The frozen top's LEF above came from d545833's script; b433b37's, run by
hand on the same database, gave the same check line.

In both states the LEF written by b433b37's script differs from
f922005's in its M7 obstructions alone: one rectangle over the whole outline before, the
block's 717 M7 shapes (the straps between the stripes, their vias and the
top's few M7 wires) now. The lane's LEF has no M7 shape and is byte-equal
under both scripts.

Sign-off
--------

Every stage of both levels in both states was built, with the views.
The sign-off phase of ``make signoff`` (``signoff run`` on the four
configurations, then the own checks) started at 21:42 and was still
running when this record was written. The lane's two runs had ended::

  signoff: run 1: SIGNOFF PASS gue_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  signoff: run 2: SIGNOFF PASS gue_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Their figures equal clean-signoff-5's: setup +37.7 ps and hold +7.7 ps
frozen, +9.0 ps and +8.6 ps after the update, clock slew 38.1 ps, port
register skew 18.5 ps, static IR drop 0.799% on VDD, power 36.1 and
36.2 mW. The top's two runs and the own checks had started.

Own checks
----------

Run by hand on the lane's ECO'd state, in the same clone, on d545833's
and cab486e's targets::

  check_targets: gue_lane from build/gue_lane_eco/final.odb, die 115.290 x 77.220 um
  NOT JUDGED utilization: 53.7% of the core (4669 of 8696 um2) on a routed database, whose cells the repairs have resized; the starting utilization is judged on the placed database
  check_targets: 6 passed, 0 failed, 1 not judged
  vt-mix: PASS, SLVT is 0.0% of cells, limit 35%
  scan-shift: PASS, gue_lane

The bad inputs that own-check-faults now runs were each run by hand
beside this run and failed their checks: check-targets on the damaged
placed lane (keepouts, pins and chains), the Vt mix on the SLVT swap of
the placed lane (80.0% SLVT and one master without a flavour), the
four-state run without its core reset on the synthesized netlists (765
errors), and scan shift on the three damaged copies of the routed lane
netlist.

What was not run
----------------

- The rest of the sign-off phase: ``signoff run`` on both tops, and
  every own check at the top, among them scan shift, four-state,
  check-targets and the Vt mix on the ECO'd top, flat timing in both
  states, and own-check-faults as a whole (its flat-timing bad inputs
  were not run by hand).
- The frozen views of both levels and the lane's ECO'd views were written
  by d545833's script, the top's ECO'd views by b433b37's (the frozen
  top's LEF from b433b37's script was checked by hand, above).
