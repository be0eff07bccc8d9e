source [file join [file dirname [info script]] common.tcl]
load_stage 8_clock
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
global_route -congestion_report_file $build/reports/9_global_route.congestion.rpt -allow_congestion -verbose

# CROSSBAR CUTS
# Every payload crosses the strip to the centre and back, so the load on the horizontal layers
# is read at vertical cuts: the quarter lines, the centre and the eighths between them. The
# last column counts the overflowed gcells (all layers) within 5 um of the cut.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $memory_master} { lappend memories [$inst getBBox] }
}
set congested {}
set report [open $build/reports/9_global_route.congestion.rpt]
foreach line [split [read $report] "\n"] {
    if {[regexp {bbox = \(([0-9.]+), [0-9.]+\) - \(([0-9.]+), [0-9.]+\)} $line -> from to]} {
        lappend congested [list $from $to]
    }
}
close $report

set out [open $build/reports/9_global_route.cuts.txt w]
puts $out [format "%-8s %-6s %8s %8s %7s %10s" cut_um layer nets tracks use_pct overflowed]
for {set eighth 1} {$eighth < 8} {incr eighth} {
    set x [expr {[$core xMin] + $eighth * [$core dx] / 8}]
    set any {}
    foreach layer_name {M2 M4 M6} {
        set layer [$tech findLayer $layer_name]
        set crossing 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            foreach guide [$net getGuides] {
                if {[$guide getLayer] ne $layer} continue
                set box [$guide getBox]
                if {[$box xMin] < $x && [$box xMax] > $x} {
                    incr crossing
                    dict set any $net 1
                    break
                }
            }
        }
        # Tracks that the SRAMs block on M4 and below are not counted.
        set free [$core dy]
        if {[$layer getRoutingLevel] <= 4} {
            foreach box $memories {
                if {[$box xMin] <= $x && [$box xMax] >= $x} {
                    set free [expr {$free - [$box dy]}]
                }
            }
        }
        set tracks [expr {$free / [$layer getPitch]}]
        set near 0
        set cut_um [expr {double($x) / $dbu}]
        foreach span $congested {
            if {[lindex $span 0] <= $cut_um + 5.0 && [lindex $span 1] >= $cut_um - 5.0} { incr near }
        }
        puts $out [format "%-8.1f %-6s %8d %8d %7.1f %10d" $cut_um $layer_name $crossing $tracks [expr {100.0 * $crossing / $tracks}] $near]
    }
    puts $out [format "%-8.1f %-6s %8d" $cut_um all [dict size $any]]
}
close $out

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 9_global_route
save_stage 9_global_route
