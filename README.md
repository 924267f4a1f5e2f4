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
26 SRAM macros and about 110,600 placed instances.

![Placed top level, run top-place-4](doc/images/gue_top_placed.png)

*Placed top (run top-place-4): the four lanes in a 2 x 2 block over the
south band with its six macros.*

## Targets and results

Figures come from the commits that runs/runs.rst names for each run (the
latest, 6faaa6e and aedb528), and timing figures rest on placement with
ideal clocks, so they are estimates. Nothing is signed off: no level has
been routed, and `signoff run` has judged only the lock, the design
description, the bench, the mutants (open, see below) and the early
constraint checks.

| Target (specification) | Measured | Run |
|---|---|---|
| core_clk 850 MHz, setup slack at SS >= 0 | lane +93.8 ps, top +94.1 ps (placed, ideal clocks) | lane-place-depth32, top-place-2 |
| fab_clk 700 MHz, setup slack at SS >= 0 | +395 ps (placed, ideal clocks) | top-place-2 |
| Port budgets (ingress 470 ps, egress 590 ps, fabric 640 ps) | in the SDC; early sign-off passes sdc and constrained | `make ci` |
| Hold slack at FF >= 0 | lane -9.9 ps, top -14.6 ps (not yet repaired) | lane-place-depth32, top-place-2 |
| Four updates per cycle without conflicts (goal 3.99) | 4.0000 over 8,800 updates | bench-1 (`+test=workload`) |
| Self-checking bench passes | 12 of 12 runs, 6 s of simulation | bench-1 |
| Mutants caught (26 of 30, 14 of 20 in control) | 25 of 30 (open), control passes | `signoff run --only bench,mutants` at 070afe1 |
| Partition 1.5:1 at 52% starting utilization | 1.493:1 at 51.8% | lane-place-depth32 (`make check-targets`) |
| Channels between partitions at most 12 um | 9.83 um and 10.26 um | top-place-2 |
| One third of M7 reserved for the tile network | 63 stripes, 33.4% of the width | top-place-2 |
| SLVT at most 35% of cells at each level | 0.0% lane, 0.0% top | `make vt-mix` on lane-place-depth32, top-place-2 |
| Static IR drop 3% (0.8% lane, 2.2% top) | not run | none |
| Eight scan chains per partition and at the top | 8 chains of 632 or 633 flops in the lane, 8 of 860 to 862 at the top | `make check-targets` |
| Issue to write-back at most 8 cycles | 5 cycles (S1 read to S6 write) by design | RTL, implementation plan |
| Retire to woken tag read at most 6 cycles | up to 3 cycles (model trace), more behind older ready entries (not measured) | protocol models |
| Lane about 24,000 cells, top 17,000 (estimates) | lane 16,474 at CQ_DEPTH 32, top 27,304 with its lane boxes and macros | lane-synth-depth |
| Sign-off at partition and top | not run | none |

## What is closed and what is open

Closed (for this stage):

- The specification with its interface note, plan, integration notes and
  design review table in doc/.
- Both Murphi models pass (`make model`), and each of 14 planted rule
  errors gives a counterexample.
- The full RTL of both levels, with CQ_DEPTH set to 32 by the first
  synthesis.
- The flow from RTL to placed database at both levels, with no global-route
  overflow and positive functional setup slack at SS.
- The four-state reset check passes on the RTL.
- The self-checking bench: all twelve runs pass on the RTL, among them the
  workload at 4.0 updates per cycle.

Open:

- Mutants: 25 of 30 caught over all modules, one short of the bar; the five
  survivors (three in the conflict queue, two in the spill buffer) need
  sharper bench cases and stand in signoff/pending. Control mutants pass.
  Coverage is not yet in CI.
- Placement figures come from the RTL before commit 070afe1, which only
  rewrote the owner-tag write mask as an equal decode; the levels have not
  been placed again since.
- Clock trees, routing, GDS, IR drop, the hand-off views and a whole
  `signoff run` at either level.
- Hold repair, and the flow-mode slack with the test pins free (the
  scan-enable net is buffered as a chain).
- The late kit update and its ECO.

## Using the repository

The project needs, on PATH: the `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, and rumur for
`make model`. The ASAP7 kit is read from OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what is missing and runs `make ci` |
| `make ci` | Bench through `signoff`, lane flow to placement, target check, early sign-off of both levels, four-state reset check |
| `make place LEVEL=gue_lane` or `LEVEL=gue_top` | Synthesis, floorplan, power grid and placement, one database a stage under build/ |
| `make check-targets LEVEL=...` | Floorplan and scan targets on the placed database |
| `make vt-mix LEVEL=...` | Threshold-voltage mix of the placed database |
| `make fourstate` | Four-state (Icarus) reset simulation |
| `make model` | Both Murphi models (not in CI, about six minutes) |
| `signoff run signoff/gue_top.toml` | Sign-off of the top; `signoff/gue_lane.toml` for the lane |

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
| flow/ | Yosys and OpenROAD scripts, one per stage, and the settings |
| signoff/ | Sign-off configuration and the specification's limits |
| designs/ | Design descriptions for `signoff` |
| model/ | Murphi models of the owner-tag protocol and the lane pipeline |
| doc/ | Plan, interface, integration notes, design review, protocol models |
| runs/ | Table of runs and a record of each run that decided something |
| scripts/, tests/ | The project's own checks and their bad inputs |
