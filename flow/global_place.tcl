source [file join [file dirname [info script]] common.tcl]
load_stage 4_scan_swap
load_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density

report_stage 5_global_place
save_stage 5_global_place
