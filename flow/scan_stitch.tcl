source [file join [file dirname [info script]] common.tcl]
load_stage 5_global_place

set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to, through clock gates,
# buffers and inverters.
proc clock_port {net} {
    global port_of
    if {[info exists port_of($net)]} {
        return $port_of($net)
    }
    set port ""
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set port [[lindex $bterms 0] getName]
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set port [clock_port [[$driver findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set port [clock_port [[$driver findITerm A] getNet]]
            }
        }
    }
    set port_of($net) $port
    return $port
}

set fabric {}
set ring {}
foreach inst [$block getInsts] {
    if {![string match $scan_pattern [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    switch -- $port {
        clk { lappend fabric [list $inst $x $y] }
        rr_clk { lappend ring [list $inst $x $y] }
        default { error "[$inst getName] is clocked from '$port', not from clk or rr_clk" }
    }
}
puts "scan stitch: [llength $fabric] flops on clk, [llength $ring] on rr_clk"

# CHAIN ORDER
# The clk flops are cut by height into bands of equal count, one chain each, and every chain
# runs from the west edge, where its scan input lies, to the east edge and its scan output.
set chains {}
set by_height [lsort -integer -index 2 $fabric]
set per_chain [expr {int(ceil([llength $by_height] / double($fabric_chains)))}]
for {set index 0} {$index < $fabric_chains} {incr index} {
    set band [lrange $by_height [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    lappend chains $index [lsort -integer -index 1 $band]
}
lappend chains $ring_chain [lsort -integer -index 1 $ring]

# A synchronizer's first stage may go metastable, so no chain ends on one.
proc move_off_end {order} {
    global sync_first_stage_pattern
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $sync_first_stage_pattern [[lindex $order $last 0] getName]]} {
        set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
        incr last -1
    }
    return $order
}

# STITCHING
# The scan flop has only QN, so every link of a chain inverts.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

set linked 0
foreach {index order} $chains {
    if {![llength $order]} {
        error "scan chain $index has no flops"
    }
    set order [move_off_end $order]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $net
    }
    foreach entry $order {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
        incr linked
    }

    # The RTL ties the scan outputs low, so the old net and its tie cell go.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        if {![llength [$old getITerms]]} {
            odb::dbNet_destroy $old
        }
    }
    puts "scan chain $index: [llength $order] flops, [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
}
puts "scan stitch: $linked flops in [expr {[llength $chains] / 2}] chains"

save_stage 6_scan_stitch
