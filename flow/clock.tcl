source [file join [file dirname [info script]] common.tcl]
load_stage 7_place
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREES
# Clock wires are estimated on M5, where the trunks run, rather than by the platform's
# average, which is nearly three times as resistive.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# With memory_clock_join leaf_parent the SRAM clock pins come off the clock now and join the
# register tree below, since the tree builder would give them a tree of their own; with tree
# they stay on and the builder takes them as sinks.
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. scripts clock_nets.tcl]

set memories {}
set memory_clock {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $memory_master} continue
    if {$memory_clock_join eq "tree"} continue
    lappend memories $inst
    dict set memory_clock $inst [clock_root [[$inst findITerm clk] getNet]]
    [$inst findITerm clk] disconnect
}

set tree_options {}
if {[info exists ::clock_tree_options]} {
    set tree_options $::clock_tree_options
}
# No clock net takes a non-default rule. With the doubled width and spacing the global router
# took a trunk whose pins lie 120 um apart 286 um around the crowding, and its registers came
# 100 ps after the mean; without the rule it takes 145 um.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -apply_ndr none {*}$tree_options

# Each SRAM clock pin joins the net one level above the nearest ungated register leaf, through
# a buffer of its own beside the SRAM, so that it arrives with the registers; on a leaf itself
# the wire and the buffer put it 140 ps behind them.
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

# Leaves are looked for only when there are SRAMs to join.
set leaves {}
foreach inst [expr {[llength $memories] ? [$block getInsts] : {}}] {
    if {![string match $scan_pattern [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves $net]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {[string match ICG* [[$driver getMaster] getName]] || [gated $net]} continue
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    dict set leaves $net [list [$input getNet] [clock_root [$input getNet]] {*}[$driver getLocation]]
}
set dbu [$block getDbUnitsPerMicron]
foreach inst $memories {
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set x [expr {[$box xMin] - round($macro_halo * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    dict for {net place} $leaves {
        lassign $place parent root leaf_x leaf_y
        # Only a leaf of the SRAM's own clock; the ring's tree also ends near the west SRAMs.
        if {$root ne [dict get $memory_clock $inst]} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $parent
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of [dict get $memory_clock $inst] for [$inst getName]"
    }
    $pin connect $best
    insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins "[$inst getName]/clk"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name "memory_clock_[$inst getId]" -net_name "memory_clock_[$inst getId]"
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
