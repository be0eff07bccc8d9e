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
text = ["end else if (sum[32]) begin"]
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
reason = "held while the acknowledge is up, and read only after the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["sn0_addr[0]", "sn0_addr[1]", "sn0_addr[2]", "sn0_addr[3]", "sn0_addr[4]", "sn0_addr[5]", "sn1_addr[0]", "sn1_addr[1]", "sn1_addr[2]", "sn1_addr[3]", "sn1_addr[4]", "sn1_addr[5]"]
reason = "the learner looks up the page, line address bits 45:6, so the line-in-page bits are not read"

# POWER
# Bump sites, written by scripts/bump_sites.py from the power stage's DEF: a checkerboard of
# 6 by 24 cells over the die, 72 bumps of each supply
[power]
sources.VDD = [["M9", 12.660, 10.103], ["M9", 48.660, 10.103], ["M9", 90.660, 10.103], ["M9", 126.660, 10.103], ["M9", 168.660, 10.103], ["M9", 204.660, 10.103], ["M9", 246.660, 10.103], ["M9", 282.660, 10.103], ["M9", 324.660, 10.103], ["M9", 366.660, 10.103], ["M9", 402.660, 10.103], ["M9", 444.660, 10.103], ["M9", 30.660, 30.308], ["M9", 66.660, 30.308], ["M9", 108.660, 30.308], ["M9", 144.660, 30.308], ["M9", 186.660, 30.308], ["M9", 228.660, 30.308], ["M9", 264.660, 30.308], ["M9", 306.660, 30.308], ["M9", 342.660, 30.308], ["M9", 384.660, 30.308], ["M9", 420.660, 30.308], ["M9", 462.660, 30.308], ["M9", 12.660, 50.513], ["M9", 48.660, 50.513], ["M9", 90.660, 50.513], ["M9", 126.660, 50.513], ["M9", 168.660, 50.513], ["M9", 204.660, 50.513], ["M9", 246.660, 50.513], ["M9", 282.660, 50.513], ["M9", 324.660, 50.513], ["M9", 366.660, 50.513], ["M9", 402.660, 50.513], ["M9", 444.660, 50.513], ["M9", 30.660, 70.718], ["M9", 66.660, 70.718], ["M9", 108.660, 70.718], ["M9", 144.660, 70.718], ["M9", 186.660, 70.718], ["M9", 228.660, 70.718], ["M9", 264.660, 70.718], ["M9", 306.660, 70.718], ["M9", 342.660, 70.718], ["M9", 384.660, 70.718], ["M9", 420.660, 70.718], ["M9", 462.660, 70.718], ["M9", 12.660, 90.923], ["M9", 48.660, 90.923], ["M9", 90.660, 90.923], ["M9", 126.660, 90.923], ["M9", 168.660, 90.923], ["M9", 204.660, 90.923], ["M9", 246.660, 90.923], ["M9", 282.660, 90.923], ["M9", 324.660, 90.923], ["M9", 366.660, 90.923], ["M9", 402.660, 90.923], ["M9", 444.660, 90.923], ["M9", 30.660, 111.128], ["M9", 66.660, 111.128], ["M9", 108.660, 111.128], ["M9", 144.660, 111.128], ["M9", 186.660, 111.128], ["M9", 228.660, 111.128], ["M9", 264.660, 111.128], ["M9", 306.660, 111.128], ["M9", 342.660, 111.128], ["M9", 384.660, 111.128], ["M9", 420.660, 111.128], ["M9", 462.660, 111.128]]
sources.VSS = [["M9", 27.660, 10.103], ["M9", 69.660, 10.103], ["M9", 105.660, 10.103], ["M9", 147.660, 10.103], ["M9", 189.660, 10.103], ["M9", 225.660, 10.103], ["M9", 267.660, 10.103], ["M9", 303.660, 10.103], ["M9", 345.660, 10.103], ["M9", 381.660, 10.103], ["M9", 423.660, 10.103], ["M9", 459.660, 10.103], ["M9", 9.660, 30.308], ["M9", 51.660, 30.308], ["M9", 87.660, 30.308], ["M9", 129.660, 30.308], ["M9", 165.660, 30.308], ["M9", 207.660, 30.308], ["M9", 243.660, 30.308], ["M9", 285.660, 30.308], ["M9", 327.660, 30.308], ["M9", 363.660, 30.308], ["M9", 405.660, 30.308], ["M9", 441.660, 30.308], ["M9", 27.660, 50.513], ["M9", 69.660, 50.513], ["M9", 105.660, 50.513], ["M9", 147.660, 50.513], ["M9", 189.660, 50.513], ["M9", 225.660, 50.513], ["M9", 267.660, 50.513], ["M9", 303.660, 50.513], ["M9", 345.660, 50.513], ["M9", 381.660, 50.513], ["M9", 423.660, 50.513], ["M9", 459.660, 50.513], ["M9", 9.660, 70.718], ["M9", 51.660, 70.718], ["M9", 87.660, 70.718], ["M9", 129.660, 70.718], ["M9", 165.660, 70.718], ["M9", 207.660, 70.718], ["M9", 243.660, 70.718], ["M9", 285.660, 70.718], ["M9", 327.660, 70.718], ["M9", 363.660, 70.718], ["M9", 405.660, 70.718], ["M9", 441.660, 70.718], ["M9", 27.660, 90.923], ["M9", 69.660, 90.923], ["M9", 105.660, 90.923], ["M9", 147.660, 90.923], ["M9", 189.660, 90.923], ["M9", 225.660, 90.923], ["M9", 267.660, 90.923], ["M9", 303.660, 90.923], ["M9", 345.660, 90.923], ["M9", 381.660, 90.923], ["M9", 423.660, 90.923], ["M9", 459.660, 90.923], ["M9", 9.660, 111.128], ["M9", 51.660, 111.128], ["M9", 87.660, 111.128], ["M9", 129.660, 111.128], ["M9", 165.660, 111.128], ["M9", 207.660, 111.128], ["M9", 243.660, 111.128], ["M9", 285.660, 111.128], ["M9", 327.660, 111.128], ["M9", 363.660, 111.128], ["M9", 405.660, 111.128], ["M9", 441.660, 111.128]]
