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
set block [ord::get_db_block]
source [file join [file dirname [info script]] port_registers.tcl]

set port_flops [port_registers $block]

# ARRIVALS
# Rising clock arrival at every port register against the mean of all registers of the same
# clock: the late arrival stands for the slow corner, the early one for the fast corner.
set limit [expr {0.05 * 740}]
set worst 0
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    foreach clock {clk rr_clk} {
        set found [port_arrivals $block $clock $property $port_flops]
        if {![llength $found]} continue
        lassign $found mean port_times
        set arrivals [dict values $port_times]
        set early [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
        set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
        set over 0
        set farthest ""
        set farthest_ps 0.0
        dict for {inst time} $port_times {
            set offset [expr {abs($time - $mean)}]
            if {$offset > $limit} { incr over }
            if {$offset >= $farthest_ps} {
                set farthest [$inst getName]
                set farthest_ps $offset
            }
        }
        puts [format "%-5s %-7s mean %6.1f ps, port registers %5d from %+6.1f to %+6.1f ps, %d over, farthest %s" \
            $corner $clock $mean [llength $arrivals] $early $late $over $farthest]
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
