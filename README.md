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

![Routed top, run top-route-3](doc/images/gue_top_routed.png)

*Routed top (run top-route-3): the four lanes over the 70 um band, with the
retire banks and spill RAMs at the top of the band, under the M7 power
straps of every reservation period.*

## Targets and results

The lane is signed off (`signoff run signoff/gue_lane.toml` gives SIGNOFF
PASS, run lane-signoff-2 on commit 7e8ae91). The top is not: its figures
come from run top-signoff-3 on commit 75e526b, and its LVS and DRC from run
top-signoff-4 on the GDS of the commit that records it. Figures come
from the runs that runs/runs.rst names, on the commits it gives for them.
Sign-off figures rest on extracted parasitics, but the SRAM views are
typical only (derated by 10%), so every timing figure that involves a
macro is an estimate in that sense. Figures after placement or the clock
tree rest on the tools' wire estimates.

| Target (specification) | Measured | Run |
|---|---|---|
| core_clk 850 MHz, setup slack at SS >= 0 | lane +37.7 ps (sign-off); top -27.4 ps (sign-off, one clock-gate enable), -27.4 ps in flat timing (open) | lane-signoff-2, top-signoff-3 |
| fab_clk 700 MHz, setup slack at SS >= 0 | +298.0 ps at global route (estimate) | top-route-2 |
| Hold slack >= 0 at every corner | lane +7.7 ps at FF (sign-off); top -20.0 ps at FF (sign-off, one scan path), -20.0 ps in flat timing (open) | lane-signoff-2, top-signoff-3 |
| Port budgets (ingress 470 ps, egress 590 ps, fabric 640 ps; lane 700 ps) | in the SDC against the mean clock arrival; port register skew lane 18.5 ps, top 104.0 ps against 58.8 ps (open) | lane-signoff-2, top-signoff-3 |
| Slew, capacitance, fanout within the kit's limits | lane passes; top 57 slew misses at SS, worst 0.495 ns (open), every port buffered | lane-signoff-2, top-signoff-3 |
| Four updates per cycle without conflicts (goal 3.99) | 4.0000 over 8,800 updates | lane-signoff-2 (bench) |
| Self-checking bench passes, on RTL and netlists | 12 of 12 runs on RTL; 24 of 24 gate-level runs at each level | lane-signoff-2, top-signoff-3 |
| Mutants caught (85% of all, 70% of control) | top draw 29 of 30, control 14 of 20; lane draw 27 of 30, control 14 of 20 | top-signoff-3, lane-signoff-2 |
| Coverage, 90% of lines and branches | 100% of lines, 99.1% of branches | lane-signoff-2 |
| Partition 1.5:1 at 52% starting utilization | 1.493:1 at 51.8% placed, 57.8% routed | `make check-targets`, lane-signoff-2 |
| Channels between partitions at most 12 um | 9.83 um and 10.26 um | top-route-3 |
| One third of M7 reserved for the tile network | 63 stripes, 32% to 35% of the width across the outline | top-route-3 |
| SLVT at most 35% of cells at each level | 0.0% lane, 0.0% top (both routed) | `make vt-mix` |
| Static IR drop 3% (0.8% lane, 2.2% top) | lane 0.799% (5.6 mV); top 1.55% VDD (10.9 mV), 1.69% VSS (11.9 mV) | lane-signoff-2, top-signoff-3 |
| Eight scan chains per partition and at the top | lane 8 chains of 632 or 633, top 8 chains of 3,388 to 3,394 with the four lanes, both shifted through in their routed netlists from zeros, ones and a random start | `make scan-shift` (top-route-3) |
| DRC and LVS clean | lane: no router marker, no DRC class beyond a stock block's, LVS passes; top: no router marker, LVS passes, no DRC class beyond a stock block's on 120 of 600 windows | lane-signoff-2, top-signoff-4 |
| Lane about 24,000 cells, top 17,000 (estimates) | lane 16,454 at CQ_DEPTH 32, top 27,304 | lane-signoff-2, lane-synth-depth |
| Sign-off at partition and top | lane: SIGNOFF PASS; top: not signed off, slack, clocks and electrical open (signoff/pending) | lane-signoff-2, top-signoff-3, top-signoff-4 |


## What is closed and what is open

Closed:

- The specification with its interface note, plan, integration notes and
  design review table in doc/; both Murphi models pass (`make model`).
- The full RTL of both levels (CQ_DEPTH 32), frozen at commit 070afe1, the
  last commit that changed rtl/. A later RTL change needs a reason from a
  report, a review or a failing test.
- The self-checking bench: twelve runs, on RTL and on the lane's netlists;
  the top's mutant draw (29 of 30) and coverage are in CI. Three bench
  phases drive line patterns generated by tests/cases/replay_patterns
  (`python3 tests/cases/replay_patterns/search_patterns.py`).
- The lane, signed off: every check of `signoff run signoff/gue_lane.toml`
  passes on the routed lane built by `make views LEVEL=gue_lane`.
- The top routed clean (runs top-route-2 and top-route-3): no global-route
  overflow and no router marker, on a band raised from 50 to 70 um so that
  the band's nets clear the spill RAMs. Its GDS and hand-off views are
  built by `make views LEVEL=gue_top`.
- Every sign-off check has run on the top (top-signoff-2 on the first
  route, top-signoff-3 and top-signoff-4 on the second). Bench, gate
  simulation, mutants, coverage, equivalence, crossings, power, routing
  and LVS pass there, and so does the IR drop since the second power grid
  (1.55% on VDD and 1.69% on VSS against the top's 2.2% share).
- The project's own checks ran on the routed top: scan shift through every
  chain, Vt mix, flat timing and the four-state reset run; their misses are
  listed below.

Open:

- The top's sign-off (run top-signoff-3, all in signoff/pending): setup
  -27.4 ps at SS on the ingress clock gate's enable, whose clock arrives
  about 200 ps before the registers; hold -20.0 ps at FF on one scan path
  in the skid buffers; 57 slew misses (worst 0.495 ns); port register skew
  104.0 ps against 58.8 ps and clock slew 109.9 ps against 60 ps on 14
  skid-buffer pins. Flat timing reads the same setup and hold misses.
- Repair on extracted wires works for the lane. At the top it has failed
  twice in detailed routing: the first reroute lost a pin's access point
  (DRT-1231), and the second, which routes such a cell's nets again,
  stayed at 1,252 markers (top-route-3). The top therefore keeps its clean
  route, and its repair stage only reports.
- The floorplan check reads the chains of the routed top as broken where
  repair put buffers into them; the scan shift simulation passes through
  every chain. It stands in signoff/pending.
- The four-state reset run on the routed netlists finds scan_out unknown
  after reset (the chains end on lane 3 flip-flops without a reset); it
  stands in signoff/pending.
- The late kit update with its ECO.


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
