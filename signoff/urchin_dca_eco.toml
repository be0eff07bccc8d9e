include = "signoff/urchin_dca.limits.toml"
design = "design.json"
# The timing audit of the routed layout had not finished after sign-off's usual hour
patience = 3

# The ECO's database. Its netlist stands for synthesis: the frozen synthesized netlist holds
# the banned masters, which the patched Liberty no longer maps.
[files]
synth = "build/eco/eco.v"
def = "build/eco/eco.def"
gds = "build/eco/eco.gds"

# PATCHED KIT
# The cell LEF stays the kit's, because sign-off reads the frozen start with it and that start
# holds the banned masters (ODB-0092 with the patched LEF). make check-banned-eco holds the ECO
# to none, and the patched Liberty has no timing for them.
[[corner]]
name = "SS"
lib = ["build/kit_eco/lib/asap7sc7p5t_*_SS_nldm_*"]
rcx = "build/kit_eco/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit_eco/lib/asap7sc7p5t_*_TT_nldm_*"]
rcx = "build/kit_eco/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit_eco/lib/asap7sc7p5t_*_FF_nldm_*"]
rcx = "build/kit_eco/rcx_patterns.rules"

# FROZEN DATABASE
[frozen]
start = "build/eco/frozen/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = []
reason = "the ECO swaps or decomposes every banned cell, legalizes the new and resized cells and adds repair buffers, so the netlist, logic and placement are not kept; nothing that is kept needs an exception"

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

# ECO FIGURES
# Recorded only, from the frozen check's counts against the frozen DEF
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"

[[goal]]
figure = "eco_rerouted_nets"
value = "nets_rerouted"
