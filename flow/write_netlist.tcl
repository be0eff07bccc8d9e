source [file join [file dirname [info script]] common.tcl]
if {[info exists ::env(NETLIST_DB)] && $::env(NETLIST_DB) ne ""} {
    read_db $::env(NETLIST_DB)
} else {
    load_stage $::env(NETLIST_STAGE)
}

# Tap, fill and decap cells have no Liberty view, so they are left out as in the final netlist.
write_verilog -remove_cells [concat $fill_masters $tap_master] $::env(NETLIST_FILE)
