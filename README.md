# Luffa-GUE

Luffa-GUE is the speculative graph-update engine of one compute tile of a
graph analytics accelerator. It applies a stream of vertex updates (FP32
add, integer add or unsigned minimum) to a 4,096-vertex slice held in its
own SRAM, four updates per cycle at 850 MHz. Updates are numbered, hashed to
four identical lanes, and issued out of order; an update that meets a line
owned by an older one waits in a conflict queue and replays oldest first.
A 128-bit fabric port on its own 700 MHz clock loads and drains the slice.

The engine is built on ASAP7 as two levels: the lane partition `gue_lane`,
hardened once and placed four times, and the top `gue_top` with ingress,
crossbar, spill buffer, retire bitmap, egress and the fabric port. It has
26 SRAM macros and about 113,000 placed instances (four lanes of 20,147
and the top, estimate).

![Routed lane, run lane-signoff-1](doc/images/gue_lane_routed.png)

*Routed lane (run lane-signoff-1): the five register files along the north
edge, logic and clock tree in the south half.*

## Targets and results

Nothing is signed off. Figures come from the runs that runs/runs.rst names,
on the commits it gives for them; lane-signoff-1 ran on the commit that
adds its record. Sign-off figures rest on extracted parasitics, but the
SRAM views are typical only (derated by 10%), so every timing figure that
involves a macro is an estimate in that sense. Figures after placement or
the clock tree rest on the tools' wire estimates.

| Target (specification) | Measured | Run |
|---|---|---|
| core_clk 850 MHz, setup slack at SS >= 0 | lane +38.1 ps (sign-off, extracted); whole hierarchy -265.1 ps in flat timing on the top's first, dirty route (open) | lane-signoff-1, top-route-1 (`make flat-timing`) |
| fab_clk 700 MHz, setup slack at SS >= 0 | +395 ps at placement (ideal clocks, estimate) | top-place-2 |
| Hold slack >= 0 at every corner | lane +6.7 ps at FF; whole hierarchy -46.7 ps at FF in flat timing (open) | lane-signoff-1, top-route-1 (`make flat-timing`) |
| Port budgets (ingress 470 ps, egress 590 ps, fabric 640 ps; lane 700 ps) | in the SDC against the mean clock arrival; lane port skew 17.9 ps | lane-signoff-1 |
| Slew, capacitance, fanout within the kit's limits | lane: 17 pins up to 337.7 ps against 320 ps (open) | lane-signoff-1 |
| Four updates per cycle without conflicts (goal 3.99) | 4.0000 over 8,800 updates | lane-signoff-1 (bench) |
| Self-checking bench passes, on RTL and netlists | 12 of 12 runs on RTL; 24 of 24 gate-level runs of the lane | lane-signoff-1 |
| Mutants caught (85% of all, 70% of control) | top draw 29 of 30, control 14 of 20; lane draw 25 of 30, control 13 of 20 (open) | mutants-2, lane-signoff-1 |
| Coverage, 90% of lines and branches | 100% of lines, 99.1% of branches | lane-signoff-1 |
| Partition 1.5:1 at 52% starting utilization | 1.493:1 at 51.8% placed, 57.8% routed | `make check-targets`, lane-signoff-1 |
| Channels between partitions at most 12 um | 9.83 um and 10.26 um | top-place-2 |
| One third of M7 reserved for the tile network | 63 stripes, 33.4% of the width | top-place-2 |
| SLVT at most 35% of cells at each level | 0.0% lane (routed), 0.0% top (placed) | `make vt-mix` |
| Static IR drop 3% (0.8% lane, 2.2% top) | lane 0.799% (5.6 mV); top not run | lane-signoff-1 |
| Eight scan chains per partition and at the top | lane 8 chains of 632 or 633, shifted through in the routed netlist; top 8 chains of 3,388 to 3,394 with the four routed lanes, shifted through in the top's clock-tree netlist (its routed netlist does not exist yet) | `make scan-shift` |
| DRC and LVS clean | lane: no router marker, no DRC class beyond a stock block's, LVS passes | lane-signoff-1 |
| Lane about 24,000 cells, top 17,000 (estimates) | lane 16,454 at CQ_DEPTH 32, top 27,304 | lane-signoff-1, lane-synth-depth |
| Sign-off at partition and top | lane: FAIL on electrical and mutants (both in signoff/pending); top: not run | lane-signoff-1 |


## What is closed and what is open

Closed (for this stage):

- The specification with its interface note, plan, integration notes and
  design review table in doc/; both Murphi models pass (`make model`).
- The full RTL of both levels (CQ_DEPTH 32). RTL freeze is not declared.
- The self-checking bench: twelve runs, on RTL and on the lane's netlists;
  the top's mutant draw (29 of 30) and coverage are in CI.
- The lane from RTL to GDS and its hand-off views (`make views
  LEVEL=gue_lane`): scan enable tree, clock tree, scan chains cut again
  by leaf clock net, hold repair, routing with no router markers, fill,
  GDS. Its sign-off passes timing in both modes at every corner, IR drop,
  DRC, LVS, equivalence, crossings, power and gate simulation.
- The lane's scan shift simulation through all eight chains of the routed
  netlist, the top's through its clock-tree netlist with the routed lanes,
  the four-state reset check on the routed lane's netlist, and the lane's
  Vt mix (0% SLVT).

Open:

- The lane's sign-off fails on electrical (17 slew misses, one input
  without a buffer) and on its own mutant draw (25 of 30, control 13 of
  20); both stand in signoff/pending with their figures.
- The top: routed in a first, dirty pass (global routing left 38,745
  overflows on M2 to M6 around the spill RAMs in the band, the repair on
  global-route wires is skipped, and detailed routing stops after its
  second iteration, which left 54,591 router markers). Its GDS and
  hand-off views are built from that route. Flat timing of the hierarchy
  reads -265.1 ps of setup at SS and -46.7 ps of hold at FF (listed in
  signoff/pending). The top's `signoff run` was started on this route and
  had not finished when this commit was made; its IR drop, the four-state
  run and scan shift on the routed top netlist have not been run. The band needs a new
  macro arrangement before the top can route clean.
- The top was placed against the lane's views as routed; its stages are
  rebuilt by make from the committed files.
- RTL freeze, and the late kit update with its ECO.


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
| `make signoff` | Both levels from scratch to their views, `signoff run` on each, and the project's own checks (hours) |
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
