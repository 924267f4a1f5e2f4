include = ["signoff/gue_top.limits.toml", "signoff/gue_top.sources.toml"]
design = "designs/gue_top.json"
patience = 3

# The hardened lane's views; -D lane=DIR points them at another build.
[vars]
lane = "build/gue_lane"

[files]
synth = "build/gue_top/1_synth.v"
odb = "build/gue_top/final.odb"
gds = "build/gue_top/6_final.gds"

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
