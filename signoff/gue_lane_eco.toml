include = "signoff/gue_lane.limits.toml"
name = "gue_lane_eco"
design = "designs/gue_lane.json"

# THE KIT UPDATE
# The Liberty without the banned cells and the extraction rules with the
# raised wire capacitance, as eco/kit_update.py writes them.
[[corner]]
name = "SS"
lib = ["build/kit_eco/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib", "build/kit_eco/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib",
       "build/kit_eco/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib", "build/kit_eco/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib",
       "build/kit_eco/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib", "build/kit_eco/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib",
       "build/kit_eco/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib", "build/kit_eco/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib",
       "build/kit_eco/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"]
rcx = "build/kit_eco/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit_eco/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib", "build/kit_eco/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib",
       "build/kit_eco/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib", "build/kit_eco/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib",
       "build/kit_eco/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib", "build/kit_eco/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib",
       "build/kit_eco/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib", "build/kit_eco/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib",
       "build/kit_eco/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"]
rcx = "build/kit_eco/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit_eco/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib", "build/kit_eco/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib",
       "build/kit_eco/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib", "build/kit_eco/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib",
       "build/kit_eco/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib", "build/kit_eco/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib",
       "build/kit_eco/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib", "build/kit_eco/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib",
       "build/kit_eco/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib"]
rcx = "build/kit_eco/rcx_patterns.rules"

[files]
synth = "build/gue_lane/1_synth.v"
odb = "build/gue_lane_eco/final.odb"
gds = "build/gue_lane_eco/6_final.gds"

# The outline, pins and macros stay as signed off. Cells that the ECO adds
# or resizes are the only ones that may move.
[frozen]
start = "build/gue_lane/final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the kit-update ECO keeps the lane's outline, pins and placement, so that one lane serves all four instances"
# MODES
[[mode]]
name = "func"
sdc = ["constraints/gue_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gue_lane.shift.sdc"]

# PORT BUDGETS
# Every lane port meets a register at the pin. The top keeps 700 ps of the
# core period for its own register and the wire to the lane, and the lane
# keeps the rest for its pin register.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The bench runs the lane where it stands in the top, so the top's macros
# need their models here too.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flip-flops for scan flip-flops and stitches eight chains after placement; the RTL declares the scan ports and ties scan_out low"
