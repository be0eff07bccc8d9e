source [file join [file dirname [info script]] .. flow common.tcl]
load_stage $::env(CHECK_STAGE)
set ::clock_tree_built 1
load_constraints

# A routed database is timed on its extracted wires, with the rules that it was made for.
if {[info exists ::env(ROUTED_RULES)]} {
    source $::env(ECO_HOOK)
    extract_routed $::env(ROUTED_RULES)
} else {
    estimate_parasitics -placement
}

# PORT REGISTERS
# Registers that take an input port, or drive an output port, through buffers and inverters
# alone.
set block [ord::get_db_block]
source [file join [file dirname [info script]] port_registers.tcl]

set port_flops [port_registers $block]

# ARRIVALS
# Rising clock arrival at every scan flop, against the mean of all flops of the same clock:
# the late arrival stands for the slow corner, the early one for the fast corner.
set limit [expr {0.05 * 740}]
set worst 0
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    foreach clock {clk rr_clk} {
        set sum 0.0
        set count 0
        set arrivals {}
        foreach inst [$block getInsts] {
            if {![string match $scan_pattern [[$inst getMaster] getName]]} continue
            set pin [get_pins "[$inst getName]/CLK"]
            if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
            set time [get_property $pin $property]
            set sum [expr {$sum + $time}]
            incr count
            if {[dict exists $port_flops [$inst getName]]} { lappend arrivals $time }
        }
        if {!$count} continue
        set mean [expr {$sum / $count}]
        set early [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
        set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
        puts [format "%-5s %-7s mean %6.1f ps, port registers %5d from %+6.1f to %+6.1f ps" \
            $corner $clock $mean [llength $arrivals] $early $late]
        if {$clock eq "clk"} {
            set worst [expr {max($worst, abs($early), abs($late))}]
        }
    }
}
if {$worst > $limit} {
    puts [format "port-register spread %.1f ps is over %.1f ps" $worst $limit]
    exit 1
}
puts [format "port-register spread %.1f ps, limit %.1f ps" $worst $limit]
