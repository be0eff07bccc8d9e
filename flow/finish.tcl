source [file join [file dirname [info script]] common.tcl]
load_stage 10_detail_route
set ::clock_tree_built 1
load_constraints

# FILL
filler_placement $fill_masters
global_connect
check_placement

# CHECKS
detailed_route -check_only -output_drc $build/reports/11_finish.drc.rpt
set report [open $build/reports/11_finish.drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "router DRC violations: $violations"

# Extraction refuses a layout with shorts; timing then falls back to the global routes.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "no extraction ($message), timing on global routes"
    estimate_parasitics -global_routing
}
report_stage 11_finish

# FINAL VIEWS
save_stage 11_finish
write_def $build/final.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $build/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters $build/final_pg.v
