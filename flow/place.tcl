source [file join [file dirname [info script]] common.tcl]
load_stage 6_scan_stitch
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# TIMING
estimate_parasitics -placement
repair_timing -setup

# LEGAL PLACEMENT
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage 7_place
save_stage 7_place
write_def $build/placed.def
