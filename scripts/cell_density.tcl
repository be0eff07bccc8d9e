read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bin 20.0

# CELL AREA BY BIN
set area [dict create]
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend memories [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        continue
    }
    set column [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}]
    set row [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]
    set key "$column,$row"
    if {![dict exists $area $key]} { dict set area $key 0.0 }
    dict set area $key [expr {[dict get $area $key] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# SHARE OF THE FREE AREA
# A bin's free area is its own less the SRAMs over it; bins with under 20 um2 free print a dash.
set die [$block getDieArea]
set columns [expr {int(ceil([$die xMax] / $dbu / $bin))}]
set rows [expr {int(ceil([$die yMax] / $dbu / $bin))}]
puts "cell area in % of the free area, $bin um bins, north row first"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "y %5.0f " [expr {$row * $bin}]]
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {$column * $bin}]
        set y0 [expr {$row * $bin}]
        set free [expr {$bin * $bin}]
        foreach memory $memories {
            lassign $memory left bottom right top
            set width [expr {max(0.0, min($x0 + $bin, $right) - max($x0, $left))}]
            set height [expr {max(0.0, min($y0 + $bin, $top) - max($y0, $bottom))}]
            set free [expr {$free - $width * $height}]
        }
        if {$free < 20.0 || ![dict exists $area "$column,$row"]} {
            append line [format "%4s" -]
        } else {
            append line [format "%4.0f" [expr {100.0 * [dict get $area "$column,$row"] / $free}]]
        }
    }
    puts $line
}
puts [format "x of the first bin of each column: 0 to %.0f um in steps of %.0f" [expr {($columns - 1) * $bin}] $bin]
