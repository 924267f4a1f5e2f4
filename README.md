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

![Routed top, run clean-signoff-8](doc/images/gue_top_routed.png)

*Routed frozen top of run clean-signoff-8, written by `make image-routed
LEVEL=gue_top`: placement density with the metal hidden, the four lanes
over the 70 um band, with the retire banks and spill RAMs below.*

## State of this commit

Figures come from clean-signoff-8 (runs/clean-signoff-8.rst): `make
signoff` at f687462, in one clone whose build folder started empty. The
lane's stages and the top's synthesis, whose inputs are the same at
f687462, were built first into that folder, and every other stage by
`make signoff`: 5.6 hours from the empty folder on a 15-core machine.
The commits after f687462 change only a bad-input script of `make
own-check-faults` (afe4109), records and documents. The run built both
levels in both states to GDS and views, ran `signoff run` on the four
configurations and ran the project's own checks on both states. It
ended `signoff: 25 passed, 1 failed`: `make own-check-faults` failed
because its four-state bad input could not be written from the routed
top netlist. After afe4109 mended that script, `make signoff` in the same
clone (with SIGNOFF_CORES=6 and SIGNOFF_LAST_CORES=8) found every
stage's inputs unchanged, ran the sign-off phase in full in 59 minutes
and ended `signoff: 26 passed, 0 failed`, with every figure of the four
sign-off reports equal to the first run's.

The design is signed off in both states: `signoff run` gives SIGNOFF
PASS for gue_lane, gue_top, gue_lane_eco and gue_top_eco, and every own
check passes in both states. signoff/pending is empty. `signoff run
--release` was not run on this state (release 1.1 below was). The SRAM
views are typical only (derated by 10%), so every timing figure that
involves a macro is an estimate in that sense.

| Target (specification) | Frozen | After the kit update |
|---|---|---|
| Setup slack at SS (850 MHz) | lane +37.7 ps; top +40.3 ps | lane +9.0 ps; top +22.9 ps |
| Hold slack at every corner | lane +7.7 ps; top +10.6 ps | lane +8.6 ps; top +7.1 ps |
| Port register skew at SS, 5% of the period (58.8 ps) | lane 18.5 ps; top 56.3 ps | lane 18.4 ps; top 48.2 ps |
| Clock slew at most 60 ps (TT) | lane 38.1 ps; top 47.8 ps | lane 40.5 ps; top 51.8 ps |
| Slew, capacitance, fanout | pass at both levels | pass at both levels |
| Flat timing of the hierarchy, SS and FF, both modes | passes: setup +41.5 ps, hold +6.0 ps | passes: setup +12.9 ps, hold +7.1 ps |
| Four updates per cycle | 4.0000 (bench) | 4.0000 |
| Static IR drop (0.9% lane, 2.1% top) | lane 0.799% VDD, 0.719% VSS; top 1.34%, 1.69% | lane 0.799%, 0.719%; top 1.35%, 1.70% |
| Power (TT, bench activity) | lane 36.1 mW; top 184.5 mW | lane 36.2 mW; top 185.0 mW |
| Lane outline 115.29 x 77.22 um | 8,902.7 um2 | unchanged |
| SLVT at most 35% of cells | 0.0% at both levels | 0.0% at both levels |
| Eight scan chains a level, shifted through | lane 8, top 8 | lane 8, top 8 |
| Reset from unknown state (four-state) | RTL and routed netlists | routed netlists |
| No banned cell after the update | | 0 at both levels |
| Outlines, pins and macros unchanged by the ECO | | pass at both levels |
| M7 stripes free in the top's LEF | 723 M7 obstructions, none over a stripe | 728 M7 obstructions, none over a stripe |
| DRC and LVS | pass at both levels | pass at both levels |
| `signoff run` | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels |

runs/clean-signoff-8.rst holds the run's log lines. The lane's figures
equal release 1.1's. The ECO changed no cell of the lane (its setup
slack falls from +37.7 to +9.0 ps by the wire capacitance alone) and
added 29 placed cells at the top (36,311 to 36,340): its repair changed
28 cells, its sizing 24, and its last step added two slew buffers and
one clock-leaf delay buffer, routing 58, 48 and 6 nets again.

## Release 1.1

Release 1.1 is commit f6ef6d0 (tag v1.1, run clean-signoff-5), signed
off with `signoff run --release` on all four configurations. Two of its
faults are mended at this commit: its top LEF, frozen and ECO'd, shows
M7 obstructed over the tile network's reserved stripes, and its `make
signoff` ran scan shift, the four-state run, check-targets and the Vt
mix on the frozen state only, so its after-update SLVT share was not
measured. Release 1.0 (commit 37b1759, tag v1.0, run clean-signoff-3)
was not signed off.

## What is closed and what is open

Closed, in both states (clean-signoff-8):

- Both levels: SIGNOFF PASS, with setup, hold, clock slew, port register
  skew, slew, capacitance and fanout, DRC, LVS, IR drop, power,
  equivalence, gate-level simulation, mutants, crossings, and, after the
  update, the frozen outline, pins and macros.
- Own checks, run by `make signoff` on the frozen and the ECO'd
  netlists and databases: flat timing, scan shift through every chain
  (both levels), the four-state reset run, check-targets and the Vt mix
  (both levels). After the update also the banned-cell count and the
  macro placement check. Every LEF written is checked for the M7
  reservation (`scripts/check_lef_m7.py`): no M7 shape of the top's LEF
  over a stripe, none at all in the lane's.
- `make own-check-faults`, run by `make signoff` at afe4109 on
  clean-signoff-8's databases and netlists, saw each of the ten own
  checks fail on its bad input in tests/cases: the chain trace of
  check-targets, the banned-cell count, the scan_out gate trace, the
  macro placement check, the LEF check, check-targets on a damaged lane,
  the Vt mix, the four-state run, scan shift and flat timing.
- The kit update as a script (`eco/kit_update.py`, run-time copies under
  build/kit_eco), and the views of both levels in both states
  (build/LEVEL/views and build/LEVEL_eco/views).
- The routed clock step (`flow/routed_clock.tcl` and
  `flow/clock_leaves.tcl`) splits each clock leaf with a register clock
  pin over 55 ps at TT, giving its far registers a buffer of their own,
  and repairs hold on the split route's extraction (16 top leaves in
  clean-signoff-8, worst 135.3 ps before; none in the lane). The ECO's
  last step (`eco/eco_repair.tcl`) buffers nets over the slew margin
  whose driver cannot be sized up and delays clock leaves whose port
  registers arrive over 50 ps before the mean at SS. Both run at the top
  only: on the lane their incremental routes did not converge
  (lane-eco-3), and the lane's ECO passes without them.

Open: nothing in signoff/pending.

Margins and weaknesses found and not fixed:

- The frozen top's port register skew passes by 2.5 ps (56.3 ps against
  58.8 ps), and the leaf delay that would widen it runs only in the ECO. The lane ECO's
  setup slack (+9.0 ps) and the ECO'd top's (+22.9 ps) leave little room
  for a later kit change.
- The routed repair's first session repairs on the extraction alone, so
  a net that it changes has no parasitics (found by reasoning, as in
  top-route-18).
- The top's detailed route does not repeat byte for byte from one run to
  the next (clean-signoff-6 and 7, on one thread count, differ from the
  first detailed route on), while the lane's repeats exactly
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
| `make signoff` | Both levels in both states from scratch to their views, `signoff run` on the four configurations, and the project's own checks (5.6 hours from an empty folder on 15 cores); each level's runs and checks start as soon as it is built, while the next builds (scripts/signoff.sh), with a log a step in build/signoff |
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
