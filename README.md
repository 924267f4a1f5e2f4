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

![Routed top, run top-signoff-6](doc/images/gue_top_routed.png)

*Routed top (run top-signoff-6: top-route-7 after its routed repair),
placement density with the metal hidden: the four lanes over the 70 um
band with the retire banks and spill RAMs, and the north lanes' channel
repeaters in the two channels.*

## Targets and results

The design is not signed off. The lane is, in both states: `signoff run
signoff/gue_lane.toml` gives SIGNOFF PASS and so does
`signoff/gue_lane_eco.toml` after the kit update, on the lane rebuilt from
an empty build folder at commit ee812bc (runs lane-signoff-4 and lane-eco-2,
the same figures as lane-signoff-3 and lane-eco-1 on commit 208d17b). The
top is not signed off in either state. Its best sign-off runs are
top-signoff-7 (commit 832d2e2), on the route of top-route-7 after its
routed repair, and top-eco-3 (commit 7042de1), the kit update with repair
on top-signoff-7's database; runs/signoff.csv holds their figures.
`make signoff` on commit 054127a (clean-signoff-1, from a clean checkout)
and on eef827f (clean-signoff-2, moved there from cc88544 after the top's
route) repeated the lane's figures; their tops are worse than
top-signoff-7's in setup and slew (see Open). Figures come from the runs
that runs/runs.rst names, on the commits it gives; this README's figures
are those of the runs it names, up to commit 73b3b6f and its records. Sign-off figures rest on extracted parasitics, but the
SRAM views are typical only (derated by 10%), so every timing figure that
involves a macro is an estimate in that sense.

| Target (specification) | Measured | Run |
|---|---|---|
| core_clk 850 MHz, setup slack at SS >= 0 | lane +37.7 ps frozen, +9.0 ps after the kit update; top -24.6 ps frozen (5 endpoints from `u_spill.pending` into the ingress clock-gate enables; open), -19.6 ps after the update (2 endpoints; open) | lane-signoff-4, lane-eco-2, top-signoff-7, top-eco-3 |
| Hold slack >= 0 at every corner | lane +7.7 ps frozen, +8.6 ps after the update; top +11.2 ps frozen, +0.8 ps after the update | lane-signoff-4, lane-eco-2, top-signoff-7, top-eco-3 |
| Port register skew within 5% of the period | lane and top pass in both states | lane-signoff-4, lane-eco-2, top-signoff-7, top-eco-3 |
| Clock slew at most 60 ps | lane passes; top 196.2 ps at TT on 80 gated skid-buffer pins frozen, 212.2 ps on 80 after the update (open); with the delay line built stage by stage 134.3 ps on 107 pins frozen, 146.1 ps after the update | lane-signoff-4, top-signoff-7, top-eco-3, clean-signoff-2 |
| Slew, capacitance, fanout | lane passes in both states; top 36 slew misses at SS frozen (worst 0.394 ns), 57 after the update (worst 0.424 ns; open) | lane-eco-2, top-signoff-7, top-eco-3 |
| Four updates per cycle (goal 3.99) | 4.0000 | lane-signoff-4 (bench) |
| Static IR drop 3% (0.9% lane, 2.1% top) | lane 0.799% in both states; top 1.34% VDD, 1.69% VSS frozen, 1.35% and 1.70% after the update | lane-signoff-4, lane-eco-2, top-signoff-7, top-eco-3 |
| Lane outline fixed at 115.29 x 77.22 um (goal 8,900 to 8,905 um2) | 8,902.7 um2, unchanged by the ECO (frozen check) | lane-signoff-4, lane-eco-2 |
| SLVT at most 35% of cells | 0.0% at both levels | `make vt-mix`, top-signoff-7 |
| Zero banned cells after the kit update | 0 at both levels in both states (`make banned-cells`) | lane-eco-2, top-eco-3 |
| DRC and LVS clean | lane and top pass in both states (top DRC: no class beyond a stock block's) | lane-eco-2, top-signoff-7, top-eco-3 |
| Sign-off, frozen and ECO | lane SIGNOFF PASS in both states; top not signed off in either state (slack, clock slew and slew open) | lane-signoff-4, lane-eco-2, top-signoff-7, top-eco-3 |

## What is closed and what is open

Closed:

- The lane, frozen and after the kit update: both configurations give
  SIGNOFF PASS, the ECO changed no cell, and outline, pins and placement
  are unchanged (runs lane-signoff-4 and lane-eco-2).
- The kit update as a script (`eco/kit_update.py`, run-time copies under
  build/kit_eco) with the banned cells listed in the plan, the ECO make
  targets (`make eco-views LEVEL=...`), the banned-cell count and both ECO
  configurations. The count, the chain trace of check-targets, that of
  the scan shift simulation and the macro placement check are seen to
  fail on bad inputs (`make own-check-faults`).
- RTL fixes for two top setup endpoints (clock-gate enable and egress data
  select) and a `scan_out` held low outside shift. On the repaired top
  (top-signoff-6 and top-signoff-7) check-targets (eight chains of 860 to 862 flops), the
  scan shift simulation through every chain, the four-state reset run on
  the routed netlists and the Vt mix (0.0% SLVT) pass.
- The north lanes' nets: their placement repeaters are replaced by one at
  each end of the vertical channel, and the top repairs on its global
  route's parasitics read back as fixed figures. Setup at global route went
  from -281.9 ps (top-route-5) to -63.9 ps (top-route-7), and port
  register skew passes.
- The routed repair converges at both levels. At the top, with the clock
  nets' non-default rule dropped before the incremental route, 174 cells
  and 341 rerouted nets ended with no marker after four passes (18
  minutes, top-signoff-6); the top's kit-update ECO with repair (48 cells,
  96 nets) ended with none after six (top-eco-2). With the repair, hold
  passes at the top in both states and setup improved from -75.5 ps to
  -24.8 ps. Where its incremental route leaves markers, the repair is now
  undone at them and setup repaired by sizing in sessions of their own,
  and the stage ends clean (top-route-17 to top-route-21, clean-signoff-2).
- The kit-update ECO of the top: 0 banned cells, outline, pins and pin
  order held, DRC, LVS and IR pass (top-eco-2, and top-eco-3 on
  top-signoff-7's database). Its repair moves the standard cells that it
  resizes, so the configuration's frozen table keeps outline and pins, and
  `make macro-placement` holds every lane instance and SRAM macro of both
  levels to its frozen place, orientation and status (commit 9db6c84: it
  passes on clean-signoff-2's build). The list of moved cells that the
  table held before named top-eco-3's cells and failed on
  clean-signoff-2's ECO, whose repair moved nine others.

Open (signoff/pending; records in runs/):

The top is not signed off in either state. Three of its misses have each
resisted three fixes aimed at their cause, and stay in signoff/pending
with their best figures. For clock slew two of the three are one idea,
buffers among the far registers, tried before and after routing.

| Miss | Best figure | Attempts | What limits it |
|---|---|---|---|
| Setup at SS into the ingress and skid clock-gate enables | -24.6 ps frozen (top-signoff-7, 832d2e2), -19.6 ps after the update (top-eco-3, 7042de1) | enable computed from the accept alone, and wide gates cloned (top-route-4); `egr_ready` taken off the gates in RTL (top-route-8, its top did not route); launching registers clocked a tree level earlier (top-route-9, hold buffers landed on the launch path) | about 1 ns of refill and issue decision from `u_spill.pending` across the band, against a gate clock one gated tree (about 100 ps) ahead of its registers |
| Slew at SS | 36 pins, worst 0.394 ns frozen (top-signoff-7); 57 after the update (top-eco-3) | layer RC fitted to the extraction with a slew margin (top-route-6); routed repair on extracted wires (top-signoff-6); repeaters at most 80 um apart on failing nets (top-signoff-7); buffers among loads across the spill RAM (top-route-11, top-route-12) | nets from a driver east of the low spill RAM to loads in the 8 um channel west of it, routed round the RAM's end |
| Clock slew at TT (60 ps) | 196.2 ps on 80 pins frozen (top-signoff-7), 212.2 ps after the update (top-eco-3) | leaves of at most 12 sinks over 25 um (top-route-3); buffers among the far registers before global route (top-route-9 to top-route-11, global route failed at the RAM's pin edge); the same in the routed repair (top-route-12, 509 markers left) | the lane-3 skid buffer's registers stand on both sides of the low spill RAM, and the band has no routing margin at the RAM's edges for the wires that would join them |

The common cause of the last two is the floorplan: the spill RAMs split the
band's middle, and the placer puts part of the lane-3 skid buffer in the
channel between them. A floorplan that keeps that channel to the RAM's own
logic is the next step; it was not tried.

- Flat timing: on top-signoff-7's top it fails at SS (-36.0 ps on
  `egr_ready` to `ing_ready_q`, -19.6 ps after the update) and at FF on
  `egr_data` hold (-4.3 and -8.1 ps), since its port budgets count from
  the mean clock arrival over the whole hierarchy and the delay line ahead
  of the top's tree left the top's registers 27.5 ps before the lanes'.
  The line is now built a stage at a time (commit 054127a): on the route
  of top-route-13 the top's registers stand at 481.7 against 483.6 ps,
  FF hold passes (+6.5 ps) and the only misses at SS are the clock-gate
  enables from `u_spill.pending` (-33.6 ps on that unrepaired route),
  which are the top's own setup miss above. On clean-signoff-2's
  make-built tops FF hold passes in both states (+6.6 and +4.0 ps) and SS
  fails only on those enables (-51.8 and -97.7 ps). Two attempts
  (top-route-8, top-route-13).
- The routed repair on the delay line's route (top-route-13 and the
  clean runs) left 54 to 65 markers on the nets of cells that it had
  added, and handed on the unrepaired route. Routing those nets again
  (top-route-15) and placing those cells again with twice the padding
  (top-route-16) left the same 55. The stage now undoes the repair at
  leftover markers in a session of its own (commits cc88544 to bcdbce3:
  35 added buffers taken out, one cell back to its routed master, 68 nets
  routed again) and the route ends clean; that cost setup (-59.1 ps,
  top-route-17). Setup is then repaired once more by sizing and pin swaps
  only. Judged on the extraction alone, whose changed nets had no
  parasitics, that step stopped after one cell (-49.7 ps, top-route-18);
  judged on the global route's parasitics it changed 29 cells and routed
  clean, and sign-off timing read **setup +28.2 ps at SS** and hold
  +10.1 ps (top-route-19, commit 9565835), 60 slew misses and clock slew
  134.1 ps on 107 pins. These are partial `signoff run --only timing`
  runs on a route assembled from several commits, not a make build. In
  the undo's own session the global route's estimate read +174.7 ps and
  nothing was sized (top-route-20), so the sizing now runs in a session of
  its own (`flow/routed_size.tcl`, commit 9c1d6fa), which repeated
  top-route-19's figures on the same database (top-route-21). No
  clean-checkout `make signoff` of 9c1d6fa has run yet.
- `make signoff` from a clean checkout: clean-signoff-1 (commit 054127a)
  repeated the lane's figures, and its top was the unrepaired route
  (setup -31.1 ps, 124 slew misses, clock slew 139.1 ps on 107 pins, port
  register skew 65.7 ps on 5 of 699 port registers, its ECO -71.0 ps);
  its top runs also failed `levels` and `record` because the target ran
  them beside the lane's run (fixed in 6f4eb95). clean-signoff-2 started
  from an empty build folder at cc88544; when its top's route had ended,
  the checkout was moved to eef827f (only the routed repair's scripts
  differ) and `make signoff` ran again in the same folder, where every
  earlier stage was kept by its inputs. It therefore has the sizing step
  of top-route-18, not that of 9565835, and it is not a single
  clean-checkout run. The lane gives SIGNOFF PASS in both states again.
  The top's routed repair converged (54 markers undone), but with
  eef827f's weaker sizing its setup is -51.8 ps (9 endpoints), its ECO
  -97.7 ps; 53 slew misses at SS (64 after the update), clock slew 134.3
  ps at TT on 107 pins (146.1 after the update), port register skew 62.8
  ps on 5 of 699 (66.7 ps on 19 after the update). DRC, LVS, IR, power,
  equivalence, gate-level simulation, mutants and levels pass at the top
  in both states, and the target's ordering fix works. `record` fails at
  the top since runs/signoff.csv holds top-signoff-7's and top-eco-3's
  figures, which the targets table quotes; the ECO's `frozen` failed on a
  list of moved cells, now replaced by the macro placement check. Flat
  timing fails at SS only, on the top's own enable paths, and passes FF
  hold in both states (+6.6 and +4.0 ps).
- Release 1.0 is not done and `signoff run --release` was not run: no
  clean-checkout `make signoff` of the current flow (9c1d6fa and later)
  has run yet, and the top is not signed off. The next step is that run;
  on top-route-21's evidence its top's setup may pass, while slew, clock
  slew, port register skew and the ECO's setup would stay open.
- Weaknesses found and not fixed: the routed repair's first session
  repairs on the extraction alone, so a net that it changes has no
  parasitics and its repair can stop on a reading too good, as the sizing
  step did in top-route-18 (found by reasoning, not measured there);
  `make flat-timing` depends only on the kit, so on its own it can read a
  stale netlist and parasitics; the top's detailed route does not repeat
  byte for byte beside other runs.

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
