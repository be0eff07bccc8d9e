source [file join [file dirname [info script]] common.tcl]
load_stage 9_global_route
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
set route_options {}
if {[info exists ::detail_route_options]} {
    set route_options $::detail_route_options
}
detailed_route -output_drc $build/reports/10_detail_route.drc.rpt -verbose 1 {*}$route_options

# ANTENNAS
# ASAP7 has no antenna rules, so this finds nothing unless the kit gains some.
set antennas [check_antennas -report_file $build/reports/10_detail_route.antenna.rpt]
puts "antenna violations: $antennas"

# PARASITICS
# Extraction refuses a layout with shorts; timing then falls back to the global routes.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "no extraction ($message), timing on global routes"
    estimate_parasitics -global_routing
}
report_stage 10_detail_route
save_stage 10_detail_route
