# Luffa-GUE

Luffa-GUE is the speculative graph-update engine of one compute tile of a
graph analytics accelerator. It applies a stream of vertex updates (FP32
add, integer add or unsigned minimum) to a 4,096-vertex slice held in its
own SRAM, four updates per cycle at 850 MHz. Updates are numbered, hashed
to four identical lanes and issued out of order; an update that meets a
line owned by an older one waits in a conflict queue and replays oldest
first. A 128-bit fabric port on its own 700 MHz clock loads and drains the
slice.

The engine is built on ASAP7 as two levels: the lane partition
`gue_lane`, hardened once and placed four times, and the top `gue_top`
with ingress, crossbar, spill buffer, retire bitmap, egress and the fabric
port. It has 26 SRAM macros and about 113,000 placed instances. A late kit
update (no SLVT flip-flops, latches or clock gates, no drive-1 SLVT
buffers or inverters, more wire capacitance) is absorbed by an ECO on the
routed databases of both levels.

![Routed top, run clean-signoff-5](doc/images/gue_top_routed.png)

*Routed top of release 1.1 (run clean-signoff-5), placement density with
the metal hidden: the four lanes over the 70 um band, with the retire
banks and spill RAMs below.*

## Release 1.1

Release 1.1 is commit f6ef6d0 (tag v1.1). Every stage of its build has
the inputs and settings of commit efe6651; the commits after it change
only how `make flat-timing` is called (dfea5c3), records and documents.
Its figures come from clean-signoff-5
(runs/clean-signoff-5.rst): `make signoff` in one clone whose build
folder started empty, which built both levels in both states to GDS and
views, ran `signoff run` on the four configurations and ran the
project's own checks. The run was stopped once, in the lane's routed
clock step, and started again on later commits: the stages before that
step were kept, since their inputs were unchanged, and every later stage
ran once. `make signoff` run again at efe6651 and at ecfe747 (the
flow's last change, which makes flat timing build what it reads) found
every stage's inputs unchanged, ran the sign-off phase in full and ended
`signoff: 17 passed, 0 failed` both times. The lane, rebuilt at ecfe747
in an empty folder, came out byte for byte equal to clean-signoff-5's
(lane-repeat-1); the top was not rebuilt so.

The design is signed off in both states. `signoff run` gives SIGNOFF
PASS for gue_lane, gue_top, gue_lane_eco and gue_top_eco, and `signoff
run --release` on the same databases, from the project's working copy
at ecfe747 with the lock and record checks passing, gives SIGNOFF PASS
for all four (29, 30, 30 and 31 groups). signoff/pending is empty. The SRAM views
are typical only (derated by 10%), so every timing figure that involves a
macro is an estimate in that sense.

| Target (specification) | Frozen | After the kit update |
|---|---|---|
| Setup slack at SS (850 MHz) | lane +37.7 ps; top +46.4 ps | lane +9.0 ps; top +32.4 ps |
| Hold slack at every corner | lane +7.7 ps; top +9.9 ps | lane +8.6 ps; top +7.1 ps |
| Port register skew at SS, 5% of the period (58.8 ps) | lane 18.5 ps; top 56.5 ps | lane 18.4 ps; top 48.1 ps |
| Clock slew at most 60 ps (TT) | lane 38.1 ps; top 47.8 ps | lane 40.5 ps; top 51.7 ps |
| Slew, capacitance, fanout | pass at both levels | pass at both levels |
| Flat timing of the hierarchy, SS and FF, both modes | passes: setup +41.5 ps, hold +7.0 ps | passes: setup +12.9 ps, hold +7.1 ps |
| Four updates per cycle | 4.0000 (bench) | 4.0000 |
| Static IR drop (0.9% lane, 2.1% top) | lane 0.799% VDD, 0.719% VSS; top 1.34%, 1.69% | lane 0.799%, 0.719%; top 1.35%, 1.70% |
| Power (TT, bench activity) | lane 36.1 mW; top 184.5 mW | lane 36.2 mW; top 185.0 mW |
| Lane outline 115.29 x 77.22 um | 8,902.7 um2 | unchanged |
| SLVT at most 35% of cells | 0.0% at both levels | not measured |
| No banned cell after the update | | 0 at both levels |
| Outlines, pins and macros unchanged by the ECO | | pass at both levels |
| DRC and LVS | pass at both levels | pass at both levels |
| `signoff run` | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels |

All figures are clean-signoff-5's, from the sign-off runs and own checks
of its `make signoff` at ecfe747 (equal to those at efe6651), and
runs/signoff.csv holds them. The ECO changed nothing in
the lane (its setup slack fell from +37.7 to +9.0 ps by the wire
capacitance alone) and, at the top, added 30 cells, resized 25, moved 13
and routed 110 nets again.

Release 1.0 (commit 37b1759, tag v1.0, run clean-signoff-3) was not
signed off: the top's clock slew on one skid buffer's gated registers
(133.8 ps, 144.7 ps after the update), the port register skew of one
ingress leaf (64.2 ps, 68.5 ps after the update) and two slew pins after
the update were open. Release 1.1 closes them with the routed clock step
and the ECO's last step described below.

## What is closed and what is open

Closed, in both states (clean-signoff-5):

- Both levels: SIGNOFF PASS, with setup, hold, clock slew, port register
  skew, slew, capacitance and fanout, DRC, LVS, IR drop, power,
  equivalence, gate-level simulation, mutants, crossings, and, after the
  update, the frozen outline, pins and macros.
- Own checks in the frozen state: flat timing, scan shift through every
  chain, the four-state reset run, check-targets and the Vt mix. After the
  update: flat timing, the banned-cell count and the macro placement
  check. clean-signoff-5 ran scan shift, the four-state run, check-targets
  and the Vt mix on the frozen netlists and databases only.
- `make own-check-faults` saw four checks fail on their bad inputs: the
  chain trace of check-targets, the banned-cell count, the scan_out gate
  trace and the macro placement check.
- The kit update as a script (`eco/kit_update.py`, run-time copies under
  build/kit_eco), and the views of both levels in both states
  (build/LEVEL/views and build/LEVEL_eco/views).

Open: nothing in signoff/pending, but two faults of release 1.1 outside
the sign-off command:

- Release 1.1's top LEF, frozen and ECO'd, shows M7 obstructed from the
  first strap to the last, over the tile network's reserved stripes. The
  flow writes M7 as the block's own shapes since d545833 and b433b37, and
  every LEF written is checked for it (`scripts/check_lef_m7.py`). On the
  rebuilt frozen top of clean-signoff-6 the old script's LEF fails the
  check (one obstruction over all 63 stripes) and the new one passes (717
  M7 obstructions, none over a stripe), and the same holds for the ECO'd
  top (722).
- The own checks listed above as frozen only, and the bad inputs of the
  other checks, run in `make signoff` and `make own-check-faults` since
  d545833. No `make signoff` with these changes has finished: from an
  empty build folder the full run takes an estimated nine to ten hours on the 15-core
  machine used (the top's route alone 7,239 s in clean-signoff-7), and
  both runs so far were stopped before the top's sign-off runs ended.
  - clean-signoff-7 (runs/clean-signoff-7.rst, `make signoff` at 69a7121
    from an empty folder): SIGNOFF PASS for gue_lane and gue_lane_eco
    with release 1.1's figures, and every own check of the lane passed in
    both states (check-targets, Vt mix 0.0% SLVT, scan shift). At the
    frozen top, check-targets, the Vt mix (0.0% SLVT), scan shift and the
    four-state run passed, flat timing passed (setup +41.5 ps, hold
    +6.1 ps), and the LEF check passed (719 M7
    obstructions, none over a stripe) where f922005's script fails on the
    same database. `signoff run` gave SIGNOFF PASS for the frozen gue_top
    (setup +39.8 ps, hold +10.4 ps, port register skew 56.6 ps). The
    ECO'd top's run and own checks and own-check-faults had not ended
    when it was recorded.
  - clean-signoff-6 (runs/clean-signoff-6.rst) gave the same for the lane
    and saw each new lane bad input fail its check, by hand; its frozen
    top own checks that ended (check-targets, Vt mix, four-state, scan
    shift) passed, but are in its log only.

What closed the misses of release 1.0:

- The routed clock step (`flow/routed_clock.tcl` and
  `flow/clock_leaves.tcl`) splits each clock leaf with a register clock
  pin over 55 ps at TT, giving its far registers a buffer of their own,
  and repairs hold on the split route's extraction. In clean-signoff-5
  it split 16 top leaves (worst 134.5 ps before) and found none in the
  lane.
- The ECO runs the routed sizing on its repair's own route, and then a
  last step (`eco/eco_repair.tcl`) that buffers nets over the slew margin
  whose driver cannot be sized up (two scan flip-flops' QN and a BUFx24)
  and delays clock leaves whose port registers arrive over 50 ps before
  the mean at SS (the 16 leaves of the egress data registers, -59.7 ps
  before, behind one buffer). Both run at the
  top only: on the lane their incremental routes did not converge
  (lane-eco-3), and the lane's ECO passes without them.

Margins and weaknesses found and not fixed:

- The frozen top's port register skew passes by 2.3 ps (56.5 ps against
  58.8 ps), and the leaf delay that would widen it runs only in the ECO.
  The ECO'd top's setup slack (+32.4 ps) and the lane ECO's (+9.0 ps)
  leave little room for a later kit change.
- The routed repair's first session repairs on the extraction alone, so
  a net that it changes has no parasitics (found by reasoning, as in
  top-route-18).
- The top's detailed route did not repeat byte for byte beside other
  runs in earlier trials, while the lane's repeats exactly
  (lane-repeat-1).
- The frozen flow sizes slew drivers only after an undo.
- On the lane every incremental route tried so far (routed clock step,
  ECO sizing, ECO buffer) stopped at DRT-1231 on
  u_queue.entry_index[187]/SI. The flow then routes that cell's nets
  again and starts over, but the route stood at 636 markers (lane-eco-3);
  the cause was not found.
- `eco/eco_repair.tcl` repeats the clock step's legalize-and-route block
  instead of sharing it.

## Using the repository

The project needs, on PATH: the `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD and OpenSTA (`sta`), KLayout, Verilator,
Icarus Verilog, and rumur for `make model`. The ASAP7 kit is read from
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`; no kit file is
copied into the repository.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what is missing and runs `make ci` |
| `make ci` | Bench, mutants and coverage through `signoff`, lane flow to placement, target check, early sign-off of both levels, four-state reset check |
| `make gds LEVEL=gue_lane` or `LEVEL=gue_top` | Synthesis, floorplan, power grid, placement, clock tree, routing, routed repair, netlist, parasitics and GDS, one database a stage under build/ |
| `make views LEVEL=...` | Hand-off views in build/LEVEL/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes |
| `make signoff` | Both levels in both states from scratch to their views, `signoff run` on the four configurations, and the project's own checks (hours); each level's runs and checks start as soon as it is built, while the next builds (scripts/signoff.sh), with a log a step in build/signoff |
| `make eco-views LEVEL=...` | The level after the kit update, with its views in build/LEVEL_eco/views |
| `make check-targets LEVEL=...` | Floorplan and scan targets on the placed database |
| `make vt-mix LEVEL=...` | Threshold-voltage mix of the final (or placed) database |
| `make scan-shift LEVEL=...` | Shift simulation through every chain of the routed netlist |
| `make flat-timing` | Both levels to their netlists and parasitics, then the whole hierarchy in OpenSTA, both corners and modes |
| `make flat-timing-eco` | The same for both levels after the kit update, on the updated Liberty |
| `make fourstate` | Four-state (Icarus) reset simulation |
| `make ir-sources` | Writes the top's bump sources for sign-off from its power grid |
| `make model` | Both Murphi models (not in CI, about six minutes) |

A stage is redone only when the content of its inputs or its settings
change. build/ may be a link to a cache folder; everything in it is rebuilt
from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, the lane, the top |
| models/ | Behavioural models of the three SRAM macros |
| tb/ | Self-checking testbench and reference model |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | Yosys, OpenROAD and KLayout scripts, one per stage, and the settings |
| signoff/ | Sign-off configuration, the specification's limits, the top's bump sources, open items |
| designs/ | Design descriptions for `signoff` |
| model/ | Murphi models of the owner-tag protocol and the lane pipeline |
| doc/ | Plan, interface, integration notes, design review, protocol models |
| runs/ | Table of runs and a record of each run that decided something |
| scripts/, tests/ | The project's own checks and their bad inputs |
