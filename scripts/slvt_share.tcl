source [file join [file dirname [info script]] read_layout.tcl]

set limit 0.25
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} continue
    dict incr counts $vt
    incr total
}
foreach {vt name} {L LVT R RVT SL SLVT} {
    puts [format "%-5s %7d cells %5.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
set share [expr {double([dict get $counts SL]) / $total}]
if {$share > $limit} {
    puts [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
    exit 1
}
puts [format "SLVT share %.1f%%, limit %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
