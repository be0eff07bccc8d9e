include = "signoff/urchin_dca.limits.toml"
design = "design.json"
# The timing audit of the routed layout had not finished after sign-off's usual hour
patience = 3

[files]
synth = "build/urchin_dca/1_synth.v"
def = "build/urchin_dca/final.def"
gds = "build/urchin_dca/11_finish.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous fabric reset, taken into clk by the reset synchronizer"

# COVERAGE
[[coverage.exclude]]
module = "dca_event_counter"
text = ["end else if (full) begin"]
reason = "saturation needs 2^32 events, which no run of the bench can reach"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ring_node.request", "u_control.u_ring_node.ring_running"]
reason = "the ring request and the registered ring reset enter clk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config.acknowledge", "u_reset_sync.rst"]
reason = "the acknowledge and the fabric reset enter rr_clk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ring_node.request_addr", "u_control.u_ring_node.request_data", "u_control.u_ring_node.request_write"]
reason = "loaded a cycle before the request rises and held until the reply has left, and read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_config.reply_data", "u_control.u_config.reply_error"]
reason = "loaded as the acknowledge rises and changed only after the ring node has consumed the next request; the node takes reply_error only after the synchronized acknowledge, and its output register rr_out_data samples reply_data at every rr_clk edge with no packet passing, also while rr_out_valid is low, but selects it only from a read's synchronized acknowledge until the node consumes the next request"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["sn0_addr[0]", "sn0_addr[1]", "sn0_addr[2]", "sn0_addr[3]", "sn0_addr[4]", "sn0_addr[5]", "sn1_addr[0]", "sn1_addr[1]", "sn1_addr[2]", "sn1_addr[3]", "sn1_addr[4]", "sn1_addr[5]"]
reason = "the learner looks up the page, line address bits 45:6, so the line-in-page bits are not read"

# POWER
# Bump sites over the block, written by scripts/bump_sites.py from the final layout
[power]
sources.VDD = [["M9", 21.660, 15.154], ["M9", 93.660, 15.154], ["M9", 177.660, 15.154], ["M9", 261.660, 15.154], ["M9", 333.660, 15.154], ["M9", 417.660, 15.154], ["M9", 57.660, 45.461], ["M9", 141.660, 45.461], ["M9", 213.660, 45.461], ["M9", 297.660, 45.461], ["M9", 369.660, 45.461], ["M9", 453.660, 45.461], ["M9", 21.660, 75.769], ["M9", 93.660, 75.769], ["M9", 177.660, 75.769], ["M9", 261.660, 75.769], ["M9", 333.660, 75.769], ["M9", 417.660, 75.769], ["M9", 57.660, 106.076], ["M9", 141.660, 106.076], ["M9", 213.660, 106.076], ["M9", 297.660, 106.076], ["M9", 369.660, 106.076], ["M9", 453.660, 106.076]]
sources.VSS = [["M9", 63.660, 15.154], ["M9", 135.660, 15.154], ["M9", 219.660, 15.154], ["M9", 291.660, 15.154], ["M9", 375.660, 15.154], ["M9", 447.660, 15.154], ["M9", 15.660, 45.461], ["M9", 99.660, 45.461], ["M9", 171.660, 45.461], ["M9", 255.660, 45.461], ["M9", 339.660, 45.461], ["M9", 411.660, 45.461], ["M9", 63.660, 75.769], ["M9", 135.660, 75.769], ["M9", 219.660, 75.769], ["M9", 291.660, 75.769], ["M9", 375.660, 75.769], ["M9", 447.660, 75.769], ["M9", 15.660, 106.076], ["M9", 99.660, 106.076], ["M9", 171.660, 106.076], ["M9", 255.660, 106.076], ["M9", 339.660, 106.076], ["M9", 411.660, 106.076]]
