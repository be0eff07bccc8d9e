source [file join [file dirname [info script]] read_layout.tcl]
set stage $::env(CHECK_STAGE)         ;# floorplan or placed

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set misses 0

proc miss {text} {
    incr ::misses
    puts "MISS $text"
}

proc um {value} {
    expr {$value / $::dbu}
}

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set quarter [expr {$core_width / 4.0}]
set centre [expr {$core_lx + $core_width / 2.0}]

set memories {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $memory_master} {
        lappend memories $inst
    } else {
        lappend cells $inst
    }
}

# OUTLINE
# The core is the fixed outline of the specification, and the die leaves core_margin round it.
set site_width 0.054
set row_height 0.27
set want_width [expr {$core_sites * $site_width}]
set want_height [expr {$core_rows * $row_height}]
set die [$block getDieArea]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height [um [$die getDX]] [um [$die getDY]]]
if {abs($core_width - $want_width) > 0.001 || abs($core_height - $want_height) > 0.001} {
    miss [format "core %.3f x %.3f um, the fixed outline is %.3f x %.3f um" $core_width $core_height $want_width $want_height]
}
if {abs($core_lx - $core_margin) > 0.001 || abs($core_ly - $core_margin) > 0.001 || \
    abs([um [$die xMax]] - $core_ux - $core_margin) > 0.001 || abs([um [$die yMax]] - $core_uy - $core_margin) > 0.001} {
    miss "the die does not leave $core_margin um round the core"
}
if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [concat $memories $cells] {
        set box [$inst getBBox]
        set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set used [expr {$area / ($core_width * $core_height)}]
    puts [format "utilization at the floorplan %.2f%%" [expr {100 * $used}]]
    if {$used > $max_start_utilization} {
        miss [format "utilization %.2f%% at the floorplan, over %.0f%%" [expr {100 * $used}] [expr {100 * $max_start_utilization}]]
    }
}

# SRAMS
set memory_width [um [[[lindex $memories 0] getMaster] getWidth]]
set cluster_width [expr {4 * ($pin_channel + $memory_width)}]
set column_lx [expr {$core_lx + 2 * $cluster_width}]
set column_ux [expr {$core_ux - 2 * $cluster_width}]
puts [format "centre column %.2f to %.2f um" $column_lx $column_ux]
if {[llength $memories] != 24} {
    miss "[llength $memories] SRAMs, expected 24"
}
foreach inst $memories {
    set name [$inst getName]
    set box [$inst getBBox]
    set lx [um [$box xMin]]
    set ly [um [$box yMin]]
    set ux [um [$box xMax]]
    set uy [um [$box yMax]]
    if {[$inst getOrient] ne "R0"} {
        miss "$name is [$inst getOrient], not upright (R0)"
    }
    if {$lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy} {
        miss "$name lies outside the core"
    }
    set numbers [regexp -all -inline {[0-9]+} $name]
    if {[regexp $ring_bank_pattern $name]} {
        set expected [expr {[lindex $numbers end] < 4 ? 0 : 3}]
        set row north
    } else {
        set expected [lindex $numbers 0]
        set row south
    }
    # Clusters 0 and 1 are packed from the west edge, 2 and 3 from the east edge.
    if {$expected < 2} {
        set from [expr {$core_lx + $expected * $cluster_width}]
    } else {
        set from [expr {$core_ux - (4 - $expected) * $cluster_width}]
    }
    if {$lx < $from - 0.5 || $ux > $from + $cluster_width + 0.5} {
        miss [format "%s lies at x %.2f to %.2f um, outside cluster %d (%.2f to %.2f um)" $name $lx $ux $expected $from [expr {$from + $cluster_width}]]
    }
    if {$ux > $column_lx && $lx < $column_ux} {
        miss [format "%s stands in the centre column (%.2f to %.2f um)" $name $column_lx $column_ux]
    }
    if {$row eq "south" && $ly - $core_ly > $macro_grid_y} {
        miss "$name is not on the south edge of the core"
    }
    if {$row eq "north" && $core_uy - $uy > $macro_grid_y} {
        miss "$name is not on the north edge of the core"
    }

    # Keep-outs: no other SRAM in the pin channel, no cell in the halo.
    set channel_lx [expr {$lx - $pin_channel + 0.5}]
    foreach other $memories {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[um [$next xMax]] > $channel_lx && [um [$next xMin]] < $ux && [um [$next yMax]] > $ly && [um [$next yMin]] < $uy} {
            miss "$name: [$other getName] stands in its pin channel or overlaps it"
        }
    }
    set keep_lx [expr {[$box xMin] - round($macro_halo * $dbu) + 1}]
    set keep_ly [expr {[$box yMin] - round($macro_halo * $dbu) + 1}]
    set keep_ux [expr {[$box xMax] + round($macro_halo * $dbu) - 1}]
    set keep_uy [expr {[$box yMax] + round($macro_halo * $dbu) - 1}]
    set intruders 0
    foreach cell $cells {
        if {[$cell getPlacementStatus] in {NONE UNPLACED}} continue
        set cbox [$cell getBBox]
        if {[$cbox xMax] > $keep_lx && [$cbox xMin] < $keep_ux && [$cbox yMax] > $keep_ly && [$cbox yMin] < $keep_uy} {
            incr intruders
        }
    }
    if {$intruders} {
        miss "$name: $intruders cells within its halo of $macro_halo um"
    }
}

# PINS
proc pin_place {bterm} {
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    set die [$::block getDieArea]
    set edge none
    if {$y <= [um [$die yMin]] + 0.5} { set edge bottom }
    if {$y >= [um [$die yMax]] - 0.5} { set edge top }
    if {$x <= [um [$die xMin]] + 0.5} { set edge left }
    if {$x >= [um [$die xMax]] - 0.5} { set edge right }
    list $edge $x $y $layer
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        miss "port $name has no pin"
        continue
    }
    lassign [pin_place $bterm] edge x y layer
    set from 0
    set to 1e9
    if {[regexp {^rp([0-3])_} $name -> index]} {
        set want bottom
        set from [expr {$core_lx + $index * $quarter}]
        set to [expr {$from + $quarter}]
    } elseif {[regexp {^ms([0-3])_} $name -> index]} {
        set want top
        set from [expr {$core_lx + $index * $quarter}]
        set to [expr {$from + $quarter}]
    } elseif {[regexp {^(sn[0-9]_|clk$|rst_n$)} $name]} {
        set want top
        set from [expr {$centre - $centre_span / 2.0 - 0.5}]
        set to [expr {$centre + $centre_span / 2.0 + 0.5}]
    } elseif {[regexp {^(rr_in_|rr_rst_n$|rr_clk$|scan_in|scan_en$|test_mode$)} $name]} {
        set want left
    } elseif {[regexp {^(rr_out_|scan_out)} $name]} {
        set want right
    } else {
        miss "port $name has no side in the floorplan"
        continue
    }
    if {$edge ne $want} {
        miss "port $name is on the $edge edge, expected $want"
        continue
    }
    set along [expr {$want in {top bottom} ? $x : $y}]
    if {$along < $from || $along > $to} {
        miss [format "port %s at %.2f um lies outside its span %.2f to %.2f" $name $along $from $to]
    }
    set layers [expr {$want in {top bottom} ? $edge_layers_vertical : $edge_layers_horizontal}]
    if {$layer ni $layers} {
        miss "port $name is on $layer, expected one of $layers"
    }
}

# ROUTING LAYERS
set top_layer [lindex [split $signal_layers -] end]
set tech [ord::get_db_tech]
if {[[$tech findLayer $top_layer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
    miss "signal layers $signal_layers reach above M7"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [odb::dbWire_getShapes $wire] {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
            miss "net [$net getName] has wire on [$layer getName]"
            break
        }
    }
}

# SCAN CHAINS
# Each chain is followed from its scan input through scan flops and any buffers or inverters
# that repair put on the way, and must reach its own scan output.
proc scan_loads {net} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found port [$bterm getName] }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match $::scan_pattern $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found flop $inst
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    return $found
}

if {$stage eq "placed"} {
    set chained 0
    for {set index 0} {$index <= $ring_chain} {incr index} {
        set port [$block findBTerm "scan_in\[$index\]"]
        set net [$port getNet]
        set length 0
        set ended 0
        while {$net ne "NULL" && $length < 100000} {
            set next ""
            foreach {kind item} [scan_loads $net] {
                if {$kind eq "port" && $item eq "scan_out\[$index\]"} { set ended 1 }
                if {$kind eq "flop" && $next eq ""} { set next $item }
            }
            if {$ended || $next eq ""} break
            incr length
            set net [[$next findITerm QN] getNet]
        }
        if {!$ended} {
            miss "scan chain $index does not reach scan_out\[$index\] (stopped after $length flops)"
        } elseif {$length == 0} {
            miss "scan chain $index holds no flops"
        } else {
            incr chained
            incr total $length
            puts "scan chain $index: $length flops"
        }
    }
    set flops 0
    foreach cell $cells {
        if {[string match $scan_pattern [[$cell getMaster] getName]]} { incr flops }
    }
    puts "scan: $chained chains hold $total of $flops scan flops"
    if {$chained != $ring_chain + 1} {
        miss "$chained scan chains, expected [expr {$ring_chain + 1}]"
    }
    if {[info exists total] && $total != $flops} {
        miss "[expr {$flops - $total}] scan flops are in no chain"
    }
}

if {$misses} {
    puts "floorplan check ($stage): $misses misses"
    exit 1
}
puts "floorplan check ($stage): passed"
