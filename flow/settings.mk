# KIT
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export KIT_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
# Threads of each level's build stages. The lane builds beside the top's
# synthesis only. From its floorplan on, the top builds alone or beside one
# branch of make signoff (a sign-off run of SIGNOFF_CORES and single-thread
# checks), so it takes more of the machine's 15 cores.
THREADS_lane = 8
THREADS_top = 12

# Layer RC of the estimates. The top's is fitted to the extraction of its
# own route (scripts/calibrate_rc.py), where the estimate with the kit's
# figures read half the extracted slew on long nets. The lane was closed and
# signed off on the kit's figures.
RC_SCRIPT_lane = $(PLATFORM_DIR)/setRC.tcl
RC_SCRIPT_top = $(CURDIR)/flow/layer_rc.tcl

# SYNTHESIS
# Flip-flops, clock gates and clock buffers come from LVT only. DFFHQx4 has
# no scan twin, and the xp/x1p cells are the kit's congestion bar. The RVT
# XOR and XNOR cells have other arcs in the FF view than in the SS view, so
# the fast corner cannot time them.
export VT_LIST = L R
export DONT_USE = DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* \
  XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R
# ABC maps for 1000 ps against the 1176 ps clock, keeping room for wires,
# uncertainty and the scan multiplexer.
export SYNTH_ABC_PERIOD_PS = 1000
CQ_DEPTH ?=
export CQ_DEPTH

# FLOORPLAN, LANE
# The outline fixed at RTL freeze.
export LANE_DIE_WIDTH_UM = 115.29
export LANE_DIE_HEIGHT_UM = 77.22
export LANE_CHANNEL_MIN_UM = 6.0
export LANE_TAG_PATTERN = *tag*
# Pin groups west and east of the clock. Updates and accesses take the east
# half, which faces the top's crossbar in every lane orientation.
export LANE_PIN_GROUPS = scan cfg sts chg ret | acc upd

# FLOORPLAN, TOP
export TOP_LANE_CHANNEL_UM = 10.0
# Over an upright spill RAM only M6 and the strip above the RAM carry the
# band's horizontal nets. At 50 um that was about 700 tracks against 1,166
# nets crossing the RAMs, and global routing overflowed there; 70 um gives
# about 1,600.
export TOP_BAND_UM = 70.0
export TOP_BAND_CLEARANCE_UM = 1.89
export TOP_MACRO_CHANNEL_MIN_UM = 6.0
export TOP_SPILL_CHANNEL_UM = 8.0
# 20 of every 60 M7 tracks (0.064 um pitch) are the tile network's.
export TOP_M7_RESERVED_PERIOD_UM = 3.84
export TOP_M7_RESERVED_WIDTH_UM = 1.28

# ROUTING LAYERS
export LANE_ROUTING_LAYERS = M1-M6
export TOP_ROUTING_LAYERS = M1-M7

# PLACEMENT
# scan_en and test_mode stay free in the flow, so repair sees the shift paths.
export GUE_TEST_PINS = free
export TEST_PINS = scan_en test_mode
PLACE_DENSITY_lane = 0.62
PLACE_DENSITY_top = 0.50
export SCAN_SYNC_FIRST = *.meta*
export SCAN_ENABLE_BUFFER = BUFx8_ASAP7_75t_L
export PORT_BUFFER = BUFx4_ASAP7_75t_R
# Loads on one leaf of the scan enable tree. The quadrants halve in both
# directions, so the lane's 5,000 loads end at 20 a leaf with 24, and the
# top's 6,900 would end at 7 a leaf.
SCAN_ENABLE_LEAF_LOADS_lane = 24
SCAN_ENABLE_LEAF_LOADS_top = 32

# CLOCK TREE
# LVT buffers only. The repair margins keep 3% of the period in setup for the
# kit update, and cover the few picoseconds by which flat timing reads hold
# inside a lane worse than the lane alone.
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
# The top's band registers are spread thinner than the lane's, and leaves of
# 20 sinks over 40 um ran 145 ps of clock slew at TT and put port registers
# 141 ps after the mean.
CTS_CLUSTER_SIZE_lane = 20
CTS_CLUSTER_SIZE_top = 12
CTS_CLUSTER_DIAMETER_UM_lane = 40
CTS_CLUSTER_DIAMETER_UM_top = 25
# The tree builder puts the clock gates and SRAMs on a tree of their own and
# by default clusters them in fours over up to 231 um. The top keeps each
# cluster within 25 um, as on its register tree.
CTS_MACRO_CLUSTER_SIZE_lane =
CTS_MACRO_CLUSTER_SIZE_top = 4
CTS_MACRO_CLUSTER_DIAMETER_UM_lane =
CTS_MACRO_CLUSTER_DIAMETER_UM_top = 25
# Repeaters at both ends of the channel between the south lanes, on each net
# between a north lane and the band.
export CHANNEL_BUFFER = BUFx6f_ASAP7_75t_L
# Registers behind one clock gate, at most, before the gate is cloned. At 24
# the top had 198 clones of 85 gates, which the tree builder clocked up to
# 120 ps before their neighbours, and hold repair ran out of buffers (8,155
# endpoints). Only the ingress buffer's wide gates are cloned now.
CTS_GATE_SINKS_lane = 0
CTS_GATE_SINKS_top = 128
# A port register at the top may sit this far after the mean clock arrival
# before it is moved up its tree. The specification allows 58.8 ps.
export PORT_SKEW_TARGET_PS = 30
export SETUP_MARGIN_PS = 40
HOLD_MARGIN_PS_lane = 10
# At the top, hold read 20 ps worse once extracted than at global route, on
# scan paths between the skid buffers' gated trees. A margin of 25 ps asked
# for more hold buffers than repair may insert.
HOLD_MARGIN_PS_top = 15

# ROUTING
export ROUTE_LAYER_ADJUSTMENT = 0.25
ROUTE_ALLOW_CONGESTION_lane = 0
ROUTE_ALLOW_CONGESTION_top = 0
ROUTE_CONGESTION_ITERATIONS_lane = 50
ROUTE_CONGESTION_ITERATIONS_top = 50
ROUTE_REPAIR_lane = 1
# At the top every repeater that repair puts in on global-route wires first
# reroutes its net, about 5 s a cell, so the top repairs on the global
# route's parasitics read back as fixed figures (route_top.tcl).
ROUTE_REPAIR_top = 0
# Rounds of that repair, each followed by the reroute of the nets it changed.
export ROUTE_REPAIR_PASSES = 2
# Nets whose guides run longer than this are listed after global route.
export ROUTE_LONG_NET_UM = 150
# Percent of the Liberty slew limit kept free on global-route wires. At the
# top, 15 left 142 pins over the limit once extracted, on the kit's layer
# RC. On the fitted RC the estimate reads close to the extraction, and 30
# had repair put in a repeater every few minutes, each after a reroute of
# its net, so the top keeps 10.
ROUTE_SLEW_MARGIN_lane = 15
ROUTE_SLEW_MARGIN_top = 10
# Percent kept free when slew is repaired again on the extracted wires.
export ROUTED_SLEW_MARGIN = 5
# The kit's Liberty slew limit (default_max_transition), which the routed
# sizing tightens by that margin.
export SLEW_LIMIT_PS = 320
# Register clock pins over this after routing get their leaf split;
# sign-off allows 60 ps at TT.
export ROUTED_CLOCK_SLEW_PS = 55
ROUTED_REPAIR_lane = 1
ROUTED_REPAIR_top = 1
# Repeater spacing (um) given by the routed repair to the nets that the
# extraction reads over the slew or capacitance limit; empty: none. The
# top's worst such net read 0.42 ns at SS over 105 um from a BUFx16f, so
# 80 um keeps a segment under the limit by the square of the length.
ROUTED_MAX_WIRE_UM_lane =
ROUTED_MAX_WIRE_UM_top = 80
# Iterations of the incremental route after a repair. The failed one at the
# top stayed at the same markers from its fourth iteration to its 64th.
export ROUTED_REPAIR_ITERATIONS = 16
# The lane reached no violations at its eighth iteration, and each of its
# first three took 10 to 17 minutes on eight threads.
ROUTE_END_ITERATION_lane = 64
ROUTE_END_ITERATION_top = 64
# Fill goes in after detailed routing, so only the fillers without metal
# of their own are used.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# GDS
# The kit's register files and SRAMs come as abstracts only, so their cells
# stay empty in the stream.
export GDS_EMPTY_CELLS = fakeregfile_.* fakeram_.*
