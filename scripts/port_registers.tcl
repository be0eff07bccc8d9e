# Registers that take an input port's net (direction in), or drive an output port's net
# (direction out), through buffers and inverters alone
proc through_buffers {net direction} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current eq "NULL" || [dict exists $seen $current]} continue
        dict set seen $current 1
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output [$iterm isOutputSignal]
            if {$direction eq "in" && !$output || $direction eq "out" && $output} {
                if {[string match $::scan_pattern $master]} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    set pin [expr {$direction eq "in" ? "Y" : "A"}]
                    lappend queue [[$inst findITerm $pin] getNet]
                }
            }
        }
    }
    return $found
}

# Names of the registers at every data port, clock, reset and test ports aside
proc port_registers {block} {
    set flops {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in {clk rr_clk rst_n scan_en test_mode} || [string match scan_* $name]} continue
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
        foreach flop [through_buffers [$bterm getNet] $direction] {
            dict set flops [$flop getName] 1
        }
    }
    return $flops
}
