# Clock nets behind port registers that arrive more than late_ps after the mean at SS, where the
# route runs more than 1.25 times the pin span plus 25 um. Needs the port-register procedures.
proc detoured_clock_nets {block late_ps} {
    set dbu [$block getDbUnitsPerMicron]
    lassign [port_arrivals $block clk arrival_max_rise [port_registers $block]] mean arrivals
    set detoured {}
    set late 0
    dict for {inst time} $arrivals {
        if {$time - $mean <= $late_ps} continue
        incr late
        foreach net [clock_path [[$inst findITerm CLK] getNet]] {
            if {[llength [$net getBTerms]] || [$net getWire] eq "NULL"} break
            set length [expr {double([[$net getWire] getLength]) / $dbu}]
            if {$length > 1.25 * [pin_span $net] + 25.0} {
                dict set detoured [$net getName] 1
            }
        }
    }
    puts [format "port registers over %.0f ps after the mean of %.1f ps: %d; detoured clock nets: %d" \
        $late_ps $mean $late [dict size $detoured]]
    return [dict keys $detoured]
}
