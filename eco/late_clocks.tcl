source [file join [file dirname [info script]] eco_setup.tcl]
source [file join [file dirname [info script]] .. scripts port_registers.tcl]

# CLOCK NETS OF LATE PORT REGISTERS
# Port registers must be clocked within 5% of the period of the mean arrival. On the frozen
# route extracted with the patched rules, the clock path of each one that arrives more than
# port_late_ps after the mean at SS is walked up to the port, and a net there that the frozen
# route took far around the crowding is listed for the ECO to route again.
extract_routed $patched/rcx_patterns.rules
set port_late_ps 20.0
set detour_ratio 1.5
set detour_um 40.0
set dbu [$block getDbUnitsPerMicron]

set clock_lengths {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        dict set clock_lengths [$net getName] [expr {double([[$net getWire] getLength]) / $dbu}]
    }
}

lassign [port_arrivals $block clk arrival_max_rise [port_registers $block]] mean arrivals
set detoured {}
set late 0
dict for {inst time} $arrivals {
    if {$time - $mean <= $port_late_ps} continue
    incr late
    foreach net [clock_path [[$inst findITerm CLK] getNet]] {
        if {[llength [$net getBTerms]] || ![dict exists $clock_lengths [$net getName]]} break
        if {[dict get $clock_lengths [$net getName]] > $detour_ratio * [pin_span $net] + $detour_um} {
            dict set detoured [$net getName] 1
        }
    }
}
puts [format "port registers over %.0f ps after the mean of %.1f ps: %d; clock nets to route again: %d" \
    $port_late_ps $mean $late [dict size $detoured]]

set list [open $out/late_clock_nets.txt w]
foreach name [dict keys $detoured] {
    puts $list $name
}
close $list
