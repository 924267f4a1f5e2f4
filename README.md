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

![Routed top, run top-signoff-6](doc/images/gue_top_routed.png)

*Routed top (run top-signoff-6), placement density with the metal hidden:
the four lanes over the 70 um band with the retire banks and spill RAMs.*

## Status

The design is not signed off. The lane gives SIGNOFF PASS in both states.
The top gives SIGNOFF PASS in neither: its clock slew on one skid buffer's
gated registers has resisted every fix tried, and its port register skew,
its setup after the kit update and its slew are open in the runs that
`make` built. Release 1.0 has not been made, and `signoff run --release`
has not been run, since it needs every item closed.

The figures below come from the runs named in the table, on the commits
that runs/runs.rst gives for them, and runs/signoff.csv holds those of
lane-signoff-4, lane-eco-2, top-signoff-7 and top-eco-3. The SRAM views are
typical only (derated by 10%), so every timing figure that involves a
macro is an estimate in that sense.

| Target (specification) | Frozen | After the kit update | Runs |
|---|---|---|---|
| Setup slack at SS (850 MHz) | lane +37.7 ps; top -24.6 ps (open) | lane +9.0 ps; top -19.6 ps (open) | lane-signoff-4, lane-eco-2, top-signoff-7, top-eco-3 |
| Hold slack at every corner | lane +7.7 ps; top +11.2 ps | lane +8.6 ps; top +0.8 ps | as above |
| Port register skew, 5% of the period | pass | pass | as above |
| Clock slew at most 60 ps (TT) | lane passes; top 196.2 ps on 80 pins (open) | top 212.2 ps on 80 pins (open) | top-signoff-7, top-eco-3 |
| Slew, capacitance, fanout | lane passes; top 36 slew misses (open) | top 57 slew misses (open) | top-signoff-7, top-eco-3 |
| Four updates per cycle | 4.0000 | 4.0000 | lane-signoff-4 (bench) |
| Static IR drop (0.9% lane, 2.1% top) | lane 0.799%; top 1.34% VDD, 1.69% VSS | lane 0.799%; top 1.35%, 1.70% | lane-signoff-4, lane-eco-2, top-signoff-7, top-eco-3 |
| Lane outline 115.29 x 77.22 um | 8,902.7 um2 | unchanged | lane-signoff-4, lane-eco-2 |
| SLVT at most 35% of cells | 0.0% at both levels | 0.0% | `make vt-mix`, top-signoff-7 |
| No banned cell after the update | | 0 at both levels | lane-eco-2, top-eco-3 |
| DRC and LVS | pass at both levels | pass at both levels | lane-eco-2, top-signoff-7, top-eco-3 |
| `signoff run` | lane SIGNOFF PASS; top open | lane SIGNOFF PASS; top open | as above |

## What is closed and what is open

Closed:

- The lane in both states: SIGNOFF PASS, no cell changed by its ECO, and
  outline, pins and macros unchanged (lane-signoff-4, lane-eco-2, repeated
  by clean-signoff-1 and clean-signoff-2).
- The kit update as a script (`eco/kit_update.py`, run-time copies under
  build/kit_eco), the ECO targets of both levels, the banned-cell count,
  the macro placement check and both ECO configurations. The own checks
  are seen to fail on bad inputs (`make own-check-faults`).
- At the top: DRC, LVS, IR drop, power, equivalence, gate-level
  simulation and mutants in both states (top-signoff-7, top-eco-3,
  clean-signoff-2); the scan shift simulation through every chain, the
  four-state reset run, check-targets and the Vt mix on the frozen top
  (top-signoff-7, clean-signoff-2).
- The routed repair converges at both levels: where its incremental route
  leaves markers, it is undone at them, and the drivers of nets over the
  slew limit and setup are then repaired by sizing alone (commits 9c1d6fa
  and 24e7cb7). On top-route-13's route this gave setup +47.7 ps, hold
  +10.0 ps and no slew miss at the top (top-route-22, a partial sign-off
  run on a route that `make` did not build from one commit).

Open (signoff/pending, records in runs/):

| Miss | Best figure | Attempts | What limits it |
|---|---|---|---|
| Clock slew at TT on the gated registers of `g_skid[3]` | 133.4 ps on 107 pins (top-route-22); 134.3 ps on 107 in a make-built top (clean-signoff-2) | small leaves (top-route-3); buffers among the far registers (top-route-9 to top-route-12); spill RAMs back to back (top-route-24); leaves moved to M4 and M5 (top-route-27) | the registers stand on both sides of the low spill RAM and their leaf has about 120 um of wire round its end; moving that wire from M2 and M3 to M4 and M5 changed its slew by 2 ps (top-route-26, top-route-27); with the RAMs back to back the spill controller's leaf spanned them instead |
| Port register skew at SS | 62.8 ps on 5 of 699 against 58.8 (clean-signoff-2); passes on top-signoff-7 | late port registers moved up the tree at the clock tree stage; their leaf sized up after routing (top-route-23: passes, but hold fell to -8.1 ps) | one slow leaf of ingress registers after routing |
| Setup at SS | frozen -24.6 ps make-built (top-signoff-7), +47.7 ps on top-route-22; after the update -19.6 ps (top-eco-3) | enable from the accept alone (top-route-4); `egr_ready` off the gates (top-route-8); launch registers a level earlier (top-route-9); routed sizing (top-route-19, top-route-22) | refill and issue decision from `u_spill.pending` into the ingress and skid clock-gate enables |
| Slew at SS | 36 pins frozen (top-signoff-7), none on top-route-22; 57 after the update (top-eco-3) | fitted layer RC (top-route-6); routed repair (top-signoff-6); repeaters on failing nets (top-signoff-7); drivers sized on the routed top (top-route-22) | small drivers at the end of long band nets, now sized after routing |
| Flat timing | SS setup misses only the top's own enable paths; FF hold +6.6 ps frozen, +4.0 ps after the update (clean-signoff-2) | delay line built a stage at a time (top-route-13) | the top's setup above |

- Weaknesses found and not fixed: the routed repair's first session
  repairs on the extraction alone, so a net that it changes has no
  parasitics (found by reasoning, as in top-route-18); `make flat-timing`
  depends only on the kit, so on its own it can read a stale netlist and
  parasitics; the top's detailed route does not repeat byte for byte
  beside other runs.
- No clean-checkout `make signoff` of 24e7cb7 or later has been recorded.
  `make signoff` at 054127a (clean-signoff-1) and at cc88544 moved to
  eef827f (clean-signoff-2) repeated the lane's figures; their tops were
  worse than top-signoff-7's in setup and slew.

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
