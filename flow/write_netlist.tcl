source [file join [file dirname [info script]] common.tcl]
load_stage $::env(NETLIST_STAGE)

# Tap, fill and decap cells have no Liberty view, so they are left out as in the final netlist.
write_verilog -remove_cells [concat $fill_masters $tap_master] $::env(NETLIST_FILE)
