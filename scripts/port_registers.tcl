# The register whose pin this is, or an empty name for a port or another cell
proc register_of {pin} {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} { return "" }
    set inst [sta::sta_to_db_inst $cell]
    if {![string match $::scan_pattern [[$inst getMaster] getName]]} { return "" }
    return $inst
}

# Names of the registers on a timing path from or to a data or scan port. Clocks, resets,
# scan enable and test mode stand in no such path.
proc port_registers {block} {
    set flops {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in {clk rr_clk rst_n scan_en test_mode}} continue
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set port [get_ports $name]
        if {[$bterm getIoType] eq "INPUT"} {
            set pins [fanout_endpoints $port]
        } else {
            set pins [fanin_startpoints $port]
        }
        foreach pin $pins {
            set inst [register_of $pin]
            if {$inst ne ""} { dict set flops [$inst getName] 1 }
        }
    }
    return $flops
}

# Rising clock arrival at every register of the clock, as the mean over all of them and a dict
# of the port registers' arrivals by instance
proc port_arrivals {block clock property port_flops} {
    set sum 0.0
    set count 0
    set arrivals {}
    foreach inst [$block getInsts] {
        if {![string match $::scan_pattern [[$inst getMaster] getName]]} continue
        set pin [get_pins "[$inst getName]/CLK"]
        if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
        set time [get_property $pin $property]
        set sum [expr {$sum + $time}]
        incr count
        if {[dict exists $port_flops [$inst getName]]} { dict set arrivals $inst $time }
    }
    if {!$count} { return {} }
    return [list [expr {$sum / $count}] $arrivals]
}
