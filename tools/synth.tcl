set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# REGISTERS
# Keep every register of the RTL under its own name and polarity, so that the sign-off
# register check and equivalence pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# UNITS
# A report run keeps the named units as modules, only to count their cells.
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) ne ""} {
    set_keep_hierarchy $::env(SYNTH_UNITS)
}

# DESIGN
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)

# The flow times shift paths too, so scan enable stays free here.
set scan_enable_free 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The inner stages guide equivalence and leave the netlist as it is.
set stages [file rootname $::env(SYNTH_NETLIST)]_stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $stages

# RESULTS
file mkdir $::env(SYNTH_REPORTS)
report_results > $::env(SYNTH_REPORTS)/results.txt
report_estimate > $::env(SYNTH_REPORTS)/estimate.txt
report_cell_usage > $::env(SYNTH_REPORTS)/cells.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/paths.txt
write_netlist $::env(SYNTH_NETLIST)
