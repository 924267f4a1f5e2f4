include = "signoff/gue_lane.limits.toml"
design = "designs/gue_lane.json"

[files]
synth = "build/gue_lane/1_synth.v"
odb = "build/gue_lane/final.odb"
gds = "build/gue_lane/6_final.gds"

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
