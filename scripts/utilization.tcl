source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core getDX] / $dbu * [$core getDY] / $dbu}]
set cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue    ;# as the sign-off figure counts
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } else {
        set cells [expr {$cells + $area}]
        incr count
    }
}
puts [format "core %.1f um2, standard cells %.1f um2 (%d), SRAMs %.1f um2" $core_area $cells $count $macros]
puts [format "utilization %.2f%%" [expr {100 * ($cells + $macros) / $core_area}]]
