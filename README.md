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

![Routed top, run clean-signoff-3](doc/images/gue_top_routed.png)

*Routed top of release 1.0 (run clean-signoff-3), placement density with
the metal hidden:
the four lanes over the 70 um band with the retire banks and spill RAMs.*

## Release 1.0

Release 1.0 is commit 37b1759 (tag v1.0). Its flow is that of commit
24e7cb7, since the commits between add only records and documents. Its
figures come from clean-signoff-3, one `make signoff` from a clean
checkout of 24e7cb7 that built both levels in both states to GDS and
views, ran `signoff` on the four configurations and ran the project's own
checks. The routed clock step described under Open came after the
release.

The design is not signed off. The lane gives SIGNOFF PASS in both states.
The top does not, in either state: its clock slew on one skid buffer's
gated registers and the port register skew of one ingress leaf stay
open, and after the kit update two pins miss the slew limit. Every other
check of the top passes in both states, and so does every own check,
flat timing included. `signoff run --release` was not run, since it
needs every item closed. The SRAM views are typical only (derated by
10%), so every timing figure that involves a macro is an estimate in that
sense.

| Target (specification) | Frozen | After the kit update |
|---|---|---|
| Setup slack at SS (850 MHz) | lane +37.7 ps; top +40.1 ps | lane +9.0 ps; top +23.1 ps |
| Hold slack at every corner | lane +7.7 ps; top +10.3 ps | lane +8.6 ps; top +8.8 ps |
| Port register skew, 5% of the period (58.8 ps) | lane passes; top 64.2 ps on 5 of 699 (open) | lane passes; top 68.5 ps on 15 of 699 (open) |
| Clock slew at most 60 ps (TT) | lane 38.1 ps; top 133.8 ps on 109 pins (open) | lane 40.5 ps; top 144.7 ps on 110 pins (open) |
| Slew, capacitance, fanout | pass at both levels | lane passes; top 2 slew pins, worst 0.325 ns (open) |
| Flat timing of the hierarchy, SS and FF | passes | passes |
| Four updates per cycle | 4.0000 (bench) | 4.0000 |
| Static IR drop (0.9% lane, 2.1% top) | lane 0.799%; top 1.34% VDD, 1.69% VSS | lane 0.799%; top 1.35%, 1.70% |
| Lane outline 115.29 x 77.22 um | 8,902.7 um2 | unchanged |
| SLVT at most 35% of cells | 0.0% at both levels | 0.0% |
| No banned cell after the update | | 0 at both levels |
| Outlines, pins and macros unchanged by the ECO | | pass at both levels |
| DRC and LVS | pass at both levels | pass at both levels |
| `signoff run` | lane SIGNOFF PASS; top not signed off | lane SIGNOFF PASS; top not signed off |

All figures are clean-signoff-3's (runs/clean-signoff-3.rst), and
runs/signoff.csv holds them.

## After release 1.0: clean-signoff-5

`make signoff` from a clean checkout with the routed clock step and the
ECO's last step (flow of 628720a; runs/clean-signoff-5.rst) built both
levels in both states. The lane and the lane's ECO give SIGNOFF PASS in
its own sign-off phase. Sign-off runs started by hand on the tops that it
built passed every check but the pending rows of the misses that it
closed: the frozen top with setup +46.4 ps, hold +9.9 ps, clock slew 47.8
ps and port register skew 56.5 ps, the updated top with no slew pin and
no clock miss. Those rows were removed (9d19db1, ee03643). Run again
after that, the frozen top gave SIGNOFF PASS (29 groups). For the
updated top the rerun had not ended when this README was written; its
first run had passed, besides electrical and clocks, the size, design,
structure, frozen, parasitics, slack, corners, grid, placement,
crossings, bench, LVS, exceptions, constrained, sdc and coverage groups,
with DRC, IR, mutants, gate-level simulation and the rest still running.
The run's own sign-off of the tops and its own checks had not ended
either, and `signoff run --release` has not run, so release 1.0 stays
the release. The sections below and the table above describe release 1.0
and the state before this run.

## What is closed and what is open

Closed:

- The lane in both states: SIGNOFF PASS, no cell changed by its ECO, and
  outline, pins and macros unchanged (clean-signoff-3, as in
  lane-signoff-4 and lane-eco-2).
- At the top, in both states: setup, hold, DRC, LVS, IR drop, power,
  equivalence, gate-level simulation, mutants, crossings, and the frozen
  outline, pins and macros after the update. Setup and slew close through
  the routed repair: where its incremental route leaves markers it is
  undone there, then the drivers of nets over the slew limit are sized up
  and setup is repaired by sizing alone (commits 9c1d6fa and 24e7cb7).
- Own checks: flat timing, scan shift through every chain, the four-state
  reset run, check-targets, the Vt mix, the banned-cell count and the
  macro placement check, each seen to fail on a bad input (`make
  own-check-faults`).
- The kit update as a script (`eco/kit_update.py`, run-time copies under
  build/kit_eco), and the views of both levels in both states
  (build/LEVEL/views and build/LEVEL_eco/views).

Open (signoff/pending, records in runs/):

| Miss | Best make-built figure | Attempts | What limits it |
|---|---|---|---|
| Clock slew at TT on the gated registers of `g_skid[3]` | 133.8 ps on 109 pins frozen, 144.7 ps after the update (clean-signoff-3) | small leaves (top-route-3); buffers among the far registers before routing (top-route-9 to top-route-12); spill RAMs back to back (top-route-24); leaves moved to M4 and M5 (top-route-27); routed clock step (top-route-29 to top-route-31, partial runs: passes) | the registers stand on both sides of the low spill RAM, and each leaf has about 120 um of wire round its end |
| Port register skew at SS | 64.2 ps on 5 of 699 frozen, 68.5 ps on 15 after the update | leaf sized up after routing (top-route-23: passes, but hold fell to -8.1 ps); routed clock step (top-route-31: 56.6 ps, passes); the ECO's leaf delay (top-eco-5 and top-eco-6, partial runs: passes) | frozen, one slow leaf of ingress registers; after the update, the egress data registers' leaves arrive early |
| Slew after the update | 2 pins, worst 0.325 ns | routed sizing on the ECO's own route (top-eco-4: the drivers cannot be sized up); a buffer between driver and far loads (top-eco-5 and top-eco-6, partial runs: passes) | a scan flip-flop's QN and a BUFx24 into long wires |

Since release 1.0 three steps were added for these misses, each so far
tried by hand on clean-signoff-3's make-built databases with partial
sign-off runs (timing, clocks and electrical), not yet in one
clean-checkout `make signoff`:

- The routed clock step (`flow/routed_clock.tcl`, bee1cff, and
  `flow/clock_leaves.tcl`, ec9a668) splits each clock leaf with a
  register clock pin over 55 ps at TT, giving its far registers a buffer
  of their own, and repairs hold on the split route's extraction. On
  clean-signoff-3's top every timing, clock and electrical item then
  passes: setup +39.8 ps, hold +10.4 ps, clock slew 47.9 ps, port register
  skew 56.6 ps against 58.8 ps (top-route-31). Its first form judged the
  leaves at the slow corner and split three lane leaves for the register
  files' clock pins, whose route did not converge (clean-signoff-4,
  stopped).
- The ECO runs the routed sizing on its repair's own route too
  (1c4b079), and then a last step (`eco/eco_repair.tcl`, 4a072b7) that
  buffers nets over the slew margin whose driver cannot be sized up and
  delays clock leaves whose port registers arrive over 50 ps before the
  mean at SS. Both run at the top only (628720a): on the lane their
  incremental routes did not converge (lane-eco-3), and the lane's ECO
  passes without them.
- On top-route-31's route the whole ECO repair chain then passes every
  timing, clock and electrical item of the updated top: setup +22.5 ps,
  hold +7.2 ps, no slew pin, clock slew 51.9 ps, port register skew 46.2
  ps (top-eco-6).

`make signoff` from a clean checkout with these steps was started at
4a072b7 (clean-signoff-4's folder, see its record) and had not finished
when this README was written.

Weaknesses found and not fixed: the routed repair's first session repairs
on the extraction alone, so a net that it changes has no parasitics
(found by reasoning, as in top-route-18); `make flat-timing` depends only
on the kit, so on its own it can read a stale netlist and parasitics; the
top's detailed route does not repeat byte for byte beside other runs; the
frozen flow sizes slew drivers only after an undo; on the lane every
incremental route tried so far (routed clock step, ECO sizing, ECO
buffer) stopped at DRT-1231 on u_queue.entry_index[187]/SI, for a cause
not found; the frozen top's port register skew passes by 2.2 ps only
(top-route-31), and the leaf delay that would widen it runs only in the
ECO; `eco/eco_repair.tcl` repeats the clock step's legalize-and-route
block instead of sharing it, since sharing would change the inputs of the
frozen stages of the run in progress.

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
| `make signoff` | Both levels in both states from scratch to their views, `signoff run` on the four configurations, and the project's own checks (hours) |
| `make eco-views LEVEL=...` | The level after the kit update, with its views in build/LEVEL_eco/views |
| `make check-targets LEVEL=...` | Floorplan and scan targets on the placed database |
| `make vt-mix LEVEL=...` | Threshold-voltage mix of the final (or placed) database |
| `make scan-shift LEVEL=...` | Shift simulation through every chain of the routed netlist |
| `make flat-timing` | The whole hierarchy in OpenSTA, both corners and modes |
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
