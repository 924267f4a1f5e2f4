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

![Routed lane, run lane-signoff-3](doc/images/gue_lane_routed.png)

*Routed lane (run lane-signoff-3), placement density with the metal
hidden: the five register files along the north edge, logic and clock tree
in the south half.*

![Routed top, run top-route-7](doc/images/gue_top_routed.png)

*Routed top (run top-route-7, before its routed repair), placement density
with the metal hidden: the four lanes over the 70 um band with the retire
banks and spill RAMs, and the north lanes' channel repeaters in the two
channels.*

## Targets and results

The design is not signed off. The lane is, in both states: `signoff run
signoff/gue_lane.toml` gives SIGNOFF PASS and so does
`signoff/gue_lane_eco.toml` after the kit update, on the lane rebuilt from
an empty build folder at commit ee812bc (runs lane-signoff-4 and lane-eco-2,
the same figures as lane-signoff-3 and lane-eco-1 on commit 208d17b). The
top is not signed off in either state. Its latest sign-off run is
top-signoff-5, on the route of top-route-7 (commit 0dc1a15) before its
routed repair; the best setup figure is still top-signoff-3's (commit
75e526b). Figures come from the runs that runs/runs.rst names, on the
commits it gives. Sign-off figures rest on extracted parasitics, but the
SRAM views are typical only (derated by 10%), so every timing figure that
involves a macro is an estimate in that sense.

| Target (specification) | Measured | Run |
|---|---|---|
| core_clk 850 MHz, setup slack at SS >= 0 | lane +37.7 ps frozen, +9.0 ps after the kit update; top -75.5 ps (9 endpoints from `egr_ready`; open), best -27.4 ps | lane-signoff-4, lane-eco-2, top-signoff-5, top-signoff-3 |
| Hold slack >= 0 at every corner | lane +7.7 ps frozen, +8.6 ps after the update; top -2.4 ps at FF (2 scan paths; open) | lane-signoff-4, lane-eco-2, top-signoff-5 |
| Port register skew within 5% of the period | lane and top pass | lane-signoff-4, top-signoff-5 |
| Clock slew at most 60 ps | lane passes; top 197.3 ps at TT on 80 gated skid-buffer pins (open) | lane-signoff-4, top-signoff-5 |
| Slew, capacitance, fanout | lane passes in both states; top 85 slew misses at SS, worst 0.480 ns (open) | lane-eco-2, top-signoff-5 |
| Four updates per cycle (goal 3.99) | 4.0000 | lane-signoff-4 (bench) |
| Static IR drop 3% (0.9% lane, 2.1% top) | lane 0.799% in both states; top 1.35% VDD, 1.70% VSS after the kit update, 1.55% and 1.69% frozen | lane-signoff-4, lane-eco-2, top-eco-1, top-signoff-3 |
| Lane outline fixed at 115.29 x 77.22 um (goal 8,900 to 8,905 um2) | 8,902.7 um2, unchanged by the ECO (frozen check) | lane-signoff-4, lane-eco-2 |
| SLVT at most 35% of cells | 0.0% at both levels | `make vt-mix`, top-route-7 |
| Zero banned cells after the kit update | 0 at both levels in both states (`make banned-cells`) | lane-eco-2, top-eco-1 |
| DRC and LVS clean | lane passes in both states; top LVS passes, no DRC class beyond a stock block's on 120 of 600 windows | lane-eco-2, top-signoff-5 |
| Sign-off, frozen and ECO | lane SIGNOFF PASS in both states; top not signed off in either state: after the kit update, without repair, setup -95.0 ps, hold -4.4 ps, 150 slew misses | lane-signoff-4, lane-eco-2, top-signoff-5, top-eco-1 |

## What is closed and what is open

Closed:

- The lane, frozen and after the kit update: both configurations give
  SIGNOFF PASS, the ECO changed no cell, and outline, pins and placement
  are unchanged (runs lane-signoff-4 and lane-eco-2).
- The kit update as a script (`eco/kit_update.py`, run-time copies under
  build/kit_eco) with the banned cells listed in the plan, the ECO make
  targets (`make eco-views LEVEL=...`), the banned-cell count and both ECO
  configurations. The count, the chain trace of check-targets and that of
  the scan shift simulation are seen to fail on bad inputs
  (`make own-check-faults`).
- RTL fixes for two top setup endpoints (clock-gate enable and egress data
  select) and a `scan_out` held low outside shift. On the routed top of
  top-route-7 the four-state reset run, the scan shift simulation through
  every chain, check-targets and the Vt mix pass.
- The north lanes' nets: their placement repeaters are replaced by one at
  each end of the vertical channel, and the top repairs on its global
  route's parasitics read back as fixed figures. Setup at global route went
  from -281.9 ps (top-route-5) to -63.9 ps (top-route-7), and port
  register skew now passes.

Open (signoff/pending and runs/top-route-7.rst):

- The top is not signed off: setup -75.5 ps at the `egr_ready` paths into
  the ingress buffer's clock gates and `ing_ready_q`, hold -2.4 ps, 85 slew
  misses and clock slew of 197.3 ps on the skid buffers' gated registers
  (top-signoff-5). The gates see about 100 ps less insertion than the
  registers, and the band's gated tree has no design of its own yet.
- The routed repair at the top: its incremental route fell to 633 markers
  after three passes, most of them M2 spacing, then a lost access point
  (DRT-1231) restarted it and it rose to 2,144; it was stopped. 570 of
  the markers were spacing on kept clock wires; with their non-default
  rule dropped before the incremental route (now in the flow), a two-pass
  trial ended at 57 markers, and a full repair has not been run. The top's
  kit-update ECO therefore ran without repair (top-eco-1): no cell
  changed, no banned cell, outline, pins and placement frozen, views built,
  but setup -95.0 ps, hold -4.4 ps and 150 slew misses. Release 1.0 is not
  made.
- Flat timing fails at SS (-89.2 ps, the same paths) and at FF (hold
  -4.3 ps).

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
