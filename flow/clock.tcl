source [file join [file dirname [info script]] common.tcl]
load_stage 7_place
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREES
# Clock wires are estimated on M5, where the trunks run, rather than by the platform's
# average, which is nearly three times as resistive.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the
# registers. Their clock pins come off the clock now and join the register tree below.
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $memory_master} continue
    set pin [$inst findITerm clk]
    lappend memory_clocks $inst [$pin getNet]
    $pin disconnect
}

set tree_options {}
if {[info exists ::clock_tree_options]} {
    set tree_options $::clock_tree_options
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$tree_options

# Each SRAM clock pin joins the leaf net of the nearest ungated register.
proc gated {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [gated [$input getNet]] }
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match $scan_pattern [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves $net]} continue
    if {[gated $net]} continue
    dict set leaves $net [$inst getLocation]
}
foreach {inst root} $memory_clocks {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    dict for {net place} $leaves {
        lassign $place leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$inst findITerm clk] connect $best
}
report_clock_skew > $build/reports/8_clock.skew.txt
source [file join [file dirname [info script]] scan_reorder.tcl]

# BUDGETS BEHIND THE TREE
# Port budgets count from the registers' mean clock arrival once the tree stands.
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# TIMING AND HOLD REPAIR
repair_timing -setup
repair_hold
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 8_clock
save_stage 8_clock
