include = ["signoff/gue_top.limits.toml", "signoff/gue_top.sources.toml"]
name = "gue_top_eco"
design = "designs/gue_top.json"
patience = 3

# The one ECO'd lane's views serve all four instances.
[vars]
lane = "build/gue_lane_eco"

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
synth = "build/gue_top/1_synth.v"
odb = "build/gue_top_eco/final.odb"
gds = "build/gue_top_eco/6_final.gds"

# The outline, pins and the placement of the lanes and macros stay as
# signed off. Cells that the ECO adds or resizes are the only ones that may
# move.
[frozen]
start = "build/gue_top/final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the kit-update ECO keeps the top's outline and pins; its repair resizes standard cells, which are legalized again beside their old places, so the placement of the lanes and macros is held by the project's own check (make macro-placement, scripts/check_macros.py), which compares each one's place, orientation and status with the frozen top's"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gue_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gue_top.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "gue_lane"
lef = "$lane/gue_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/gue_lane_SS.lib", typical = "$lane/gue_lane_TT.lib", fast = "$lane/gue_lane_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "gue_lane/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flip-flops for scan flip-flops and stitches the top segments and the lane chains after placement; the RTL declares the scan ports and gates the last lane's scan_out with scan_en. Each lane's scan_in pins are fed by the top's chain segments after stitching and by the top's scan_in ports before it; with scan_en low a lane reads them nowhere, so they are held for the comparison"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and both resets stay high while the chains shift"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through gue_rst_sync in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["req_write_gray*", "rsp_read_gray*", "req_read_gray*", "rsp_write_gray*"]
reason = "Gray-coded pointers of the request and response FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["core_link*", "fab_open*", "u_reset.u_core_flag.u_cell", "u_reset.u_fab_rst_sync.u_second"]
reason = "link flags of the fabric port, the core reset-status flag and the synchronized fabric reset"

[[crossing]]
scheme = "qualified"
from = ["req_storage*", "rsp_storage*"]
reason = "FIFO words, read only behind the synchronized Gray write pointer of their FIFO"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one DLLx1 lockup latch closes the fab_clk segment of each top chain, so that scan data crosses into the core_clk segment half a shift cycle later"
