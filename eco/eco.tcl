source [file join [file dirname [info script]] eco_setup.tcl]

set banned {}
set stream [open $patched/banned_cells.txt]
foreach name [split [string trim [read $stream]] "\n"] {
    dict set banned $name 1
}
close $stream

# PIN SIGNATURES
# A signal net keeps its wires only while every pin on it keeps its instance, shapes and place.
array set pin_shapes {}
proc pin_shape {mterm} {
    global pin_shapes
    if {![info exists pin_shapes($mterm)]} {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set pin_shapes($mterm) [lsort $boxes]
    }
    return $pin_shapes($mterm)
}

proc pin_signatures {} {
    set signatures {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set mterm [$iterm getMTerm]
            lappend pins [list [$inst getName] [$mterm getName] [pin_shape $mterm] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc cell_list {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

# Locked cells keep their places through repair and legalization, and are placed again after.
proc lock_cells {free} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_cells {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Only the named instances move.
proc legalize {free} {
    set locked [lock_cells $free]
    detailed_placement
    unlock_cells $locked
    check_placement
}

# Wires of every net whose pins differ from the signatures are taken off for the router.
proc unroute_changed {before} {
    set nets {}
    dict for {name pins} [pin_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$::block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend nets $name
    }
    return $nets
}

# CLOCK NETS OF LATE PORT REGISTERS
# Found on the extracted frozen route by a run of their own, which leaves the repair below on
# the global routes' parasitics.
set dbu [$block getDbUnitsPerMicron]
set detoured {}
set stream [open $out/late_clock_nets.txt]
foreach name [split [string trim [read $stream]] "\n"] {
    if {$name ne ""} { dict set detoured [$block findNet $name] 1 }
}
close $stream

# Every rerouted clock net is held to its frozen length, with 2 um for the moves of
# legalization, or to a bound over its pin span for a net that went around the crowding,
# since the global router otherwise sends new clock routes around it again.
proc bound_clock_nets {names} {
    foreach name $names {
        set net [$::block findNet $name]
        if {[$net getSigType] ne "CLOCK" || ![dict exists $::clock_lengths $name]} continue
        if {[dict exists $::detoured $net]} {
            set bound [expr {1.2 * [pin_span $net] + 10.0}]
        } else {
            set bound [expr {[dict get $::clock_lengths $name] + 2.0}]
        }
        bound_net_length $net $bound
    }
}

set clock_lengths {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        dict set clock_lengths [$net getName] [expr {double([[$net getWire] getLength]) / $dbu}]
    }
}

# FILL
set fill {}
foreach master $fill_masters {
    dict set fill $master 1
}
set removed_fill 0
foreach inst [$block getInsts] {
    if {[dict exists $fill [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed_fill
    }
}
puts "fill removed: $removed_fill cells"

# GLOBAL ROUTES
# Incremental global routing starts from routes of its own, which the database does not keep,
# so they are built again first.
global_route -allow_congestion

# REPLACEMENT TABLE
set groups {}
set stream [open $::env(ECO_TABLE)]
foreach line [split [read $stream] "\n"] {
    set words [string trim [lindex [split $line "#"] 0]]
    if {$words eq ""} continue
    set pins {}
    foreach pair [lrange $words 2 end] {
        lappend pins {*}[split $pair =]
    }
    dict lappend groups [lindex $words 0] [list [lindex $words 1] $pins]
}
close $stream

# BANNED CELLS
set before [pin_signatures]
global_route -start_incremental

set moved {}
set replaced {}
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $banned $master_name]} continue
    if {![regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix] || ![dict exists $groups $base]} {
        error "no replacement for $master_name ([$inst getName])"
    }
    set group [dict get $groups $base]
    set name [$inst getName]

    # Same function, same pins: the master is swapped in place.
    lassign [lindex $group 0] cell pins
    set same_pins 1
    foreach {pin signal} $pins {
        if {$pin ne $signal} { set same_pins 0 }
    }
    if {[llength $group] == 1 && $same_pins} {
        set master [$db findMaster $cell$suffix]
        if {$master eq "NULL" || ![$inst swapMaster $master]} {
            error "$name: $master_name cannot take $cell$suffix"
        }
        dict lappend replaced "$master_name $cell$suffix" $name
        dict set moved $name 1
        continue
    }

    # Otherwise the group takes the cell's place and nets, with its own nets inside.
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set cells {}
    set index 0
    foreach entry $group {
        lassign $entry cell pins
        incr index
        set master [$db findMaster $cell$suffix]
        set output_used 0
        foreach {pin signal} $pins {
            if {[[$master findMTerm $pin] getIoType] ne "OUTPUT"} continue
            if {[dict exists $nets $signal] || [string match {n[0-9]} $signal]} { set output_used 1 }
        }
        # A cell for an output that the banned cell left open is not built.
        if {!$output_used} continue
        set new [odb::dbInst_create $block $master ${name}_eco$index]
        $new setOrient $orient
        $new setLocation {*}$location
        $new setPlacementStatus PLACED
        foreach {pin signal} $pins {
            if {![dict exists $nets $signal] && [string match {n[0-9]} $signal]} {
                dict set nets $signal [odb::dbNet_create $block ${name}_eco_$signal]
            }
            if {[dict exists $nets $signal]} {
                [$new findITerm $pin] connect [dict get $nets $signal]
            }
        }
        lappend cells $cell$suffix
        dict set moved [$new getName] 1
    }
    dict lappend replaced "$master_name [join $cells +]" $name
}

legalize $moved
set swap_nets [unroute_changed $before]
foreach net [dict keys $detoured] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[$net getName] ni $swap_nets} { lappend swap_nets [$net getName] }
}
bound_clock_nets $swap_nets
global_route -end_incremental
global_connect

set left 0
foreach inst [$block getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} { incr left }
}
if {$left} {
    error "$left banned instances left after the replacement"
}

# REPAIR ON THE RAISED CAPACITANCE
estimate_parasitics -global_routing
set before_repair [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
set before [pin_signatures]
set cells_before [cell_list]

# Repair left free moved some 17,000 cells of the frozen placement to make room for hold buffers,
# so every cell that it does not add is locked while it runs. Setup is not repaired here: on the
# global routes of the frozen layout it ran 16 minutes and was taken back, since it cost hold.
set locked [lock_cells {}]
repair_design
unset_dont_use [get_lib_cells $delay_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $delay_cells]
unlock_cells $locked

global_route -start_incremental
set repaired {}
set cells_after [cell_list]
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
        dict set repaired $name [lindex $cell 0]
    }
}
legalize $repaired
set repair_nets [unroute_changed $before]
bound_clock_nets $repair_nets
global_route -end_incremental
global_connect

# DETAILED ROUTE
set route_options {}
if {[info exists ::detail_route_options]} {
    set route_options $::detail_route_options
}
detailed_route -output_drc $reports/eco_route.drc.rpt -verbose 1 {*}$route_options

# FILL AND SUPPLIES
filler_placement $fill_masters
global_connect
check_placement

# ECO VIEWS
# Written before extraction, which drops the router's patches.
write_db $out/eco.odb
write_def $out/eco.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $out/eco.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters $out/eco_pg.v

# CHANGE REPORT
set rerouted [lsort -unique [concat $swap_nets $repair_nets]]
set report [open $reports/eco_changes.txt w]
puts $report "start: $::env(ECO_START)"
puts $report ""
puts $report "replaced banned cells, by old and new master"
set total 0
foreach key [lsort [dict keys $replaced]] {
    set count [llength [dict get $replaced $key]]
    puts $report [format "  %-28s %-60s %6d" {*}$key $count]
    incr total $count
}
puts $report [format "  %-89s %6d" total $total]
puts $report ""
puts $report "cells added or resized by repair, by new master"
set by_master {}
set added 0
set resized 0
dict for {name master} $repaired {
    dict incr by_master $master
    if {[dict exists $cells_before $name]} { incr resized } else { incr added }
}
foreach master [lsort [dict keys $by_master]] {
    puts $report [format "  %-89s %6d" $master [dict get $by_master $master]]
}
set removed 0
set moved_by_repair 0
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr removed
    } elseif {![dict exists $repaired $name] && [lindex [dict get $cells_after $name] 1] ne [lindex $cell 1]} {
        incr moved_by_repair
    }
}
puts $report [format "  %-89s %6d" "added" $added]
puts $report [format "  %-89s %6d" "resized" $resized]
puts $report [format "  %-89s %6d" "removed" $removed]
puts $report [format "  %-89s %6d" "moved, same master" $moved_by_repair]
puts $report ""
puts $report "clock nets routed again, with their pin span and frozen length"
foreach name [lsort [concat $swap_nets $repair_nets]] {
    set net [$block findNet $name]
    if {[$net getSigType] ne "CLOCK" || ![dict exists $clock_lengths $name]} continue
    puts $report [format "  %-60s span %6.1f um, frozen %6.1f um, now %6.1f um" $name [pin_span $net] \
        [dict get $clock_lengths $name] [expr {[$net getWire] eq "NULL" ? 0.0 : double([[$net getWire] getLength]) / $dbu}]]
}
puts $report ""
puts $report [format "changed cells: %d banned replaced; by repair %d added, %d resized, %d removed and %d moved" \
    $total $added $resized $removed $moved_by_repair]
puts $report [format "rerouted nets: %d (%d at the replacement, %d at the repair)" \
    [llength $rerouted] [llength $swap_nets] [llength $repair_nets]]
puts $report [format "before repair on global routes: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" {*}$before_repair]
close $report

# TIMING ON THE PATCHED RULES
if {[catch {extract_parasitics -ext_model_file $patched/rcx_patterns.rules} message]} {
    puts "no extraction ($message), timing on global routes"
    estimate_parasitics -global_routing
}
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $reports/eco.setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack > $reports/eco.hold.txt
set summary [format "eco wns_ps %.1f tns_ps %.1f hold_ps %.1f" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts $summary
set stream [open $reports/eco.summary.txt w]
puts $stream $summary
close $stream

set stream [open $reports/eco_changes.txt]
puts [read $stream]
close $stream
