# SCAN REORDER
# Links between two flops on different clock leaves miss hold in shift at the fast corner,
# so after the tree each chain keeps its flops but visits them leaf by leaf, west to east.
set block [ord::get_db_block]

proc follow {net} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found port $bterm $current }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match $::scan_pattern $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found flop $inst $current
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    return $found
}

proc leaf_x {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [lindex [[$iterm getInst] getLocation] 0]
        }
    }
    return 0
}

set reordered 0
for {set index 0} {$index <= $ring_chain} {incr index} {
    set head [[$block findBTerm "scan_in\[$index\]"] getNet]
    set net $head
    set order {}
    set tail ""
    while {$tail eq ""} {
        set next ""
        foreach {kind item at} [follow $net] {
            if {$kind eq "port" && [$item getName] eq "scan_out\[$index\]"} { set tail $net }
            if {$kind eq "flop" && $next eq ""} {
                set next $item
                if {![llength $order]} { set head $at }
            }
        }
        if {$tail ne "" || $next eq ""} break
        lappend order $next
        set net [[$next findITerm QN] getNet]
    }
    if {$tail eq ""} {
        error "scan chain $index does not reach its scan output"
    }

    # The tail net feeds the scan output directly or through buffers and inverters. The pin
    # that moves to the new last flop is the one nearest the tail whose path to the port
    # feeds nothing else, because repair may have shared a buffer there with functional
    # loads, and moving that buffer's input would rewire the logic.
    set port [$block findBTerm "scan_out\[$index\]"]
    set load $port
    set net [$port getNet]
    while {$net ne $tail} {
        set fanout [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$fanout > 1} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set load [$driver findITerm A]
        set net [$load getNet]
    }
    set tail_loads [list $load]

    set keyed {}
    foreach flop $order {
        lassign [$flop getLocation] x y
        lappend keyed [list $flop [leaf_x $flop] [[$flop findITerm CLK] getNet] $x]
    }
    set sorted [lsort -integer -index 3 $keyed]
    set sorted [lsort -index 2 $sorted]
    set sorted [lsort -integer -index 1 $sorted]
    set new_order [lmap entry $sorted { lindex $entry 0 }]
    set last [expr {[llength $new_order] - 1}]
    while {$last > 0 && [string match $sync_first_stage_pattern [[lindex $new_order $last] getName]]} {
        set new_order [lreplace $new_order [expr {$last - 1}] $last [lindex $new_order $last] [lindex $new_order [expr {$last - 1}]]]
        incr last -1
    }

    set driver $head
    foreach flop $new_order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $driver
        set driver [[$flop findITerm QN] getNet]
    }
    foreach load $tail_loads {
        $load disconnect
        $load connect $driver
    }
    incr reordered [llength $new_order]
}

# Buffers that fed only scan inputs before the reorder drive nothing now.
set removed 1
set dropped 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} { odb::dbNet_destroy $out }
        incr removed
        incr dropped
    }
}
puts "scan reorder: $reordered flops relinked by clock leaf, $dropped idle buffers removed"
