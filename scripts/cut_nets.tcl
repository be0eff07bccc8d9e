# Nets whose pins lie on both sides of a vertical cut (CUT_X, um), grouped by the units that they
# join. Only registers and clock gates keep their RTL names, so each net is traced back and forward
# through unnamed gates (up to six levels) to the named cells, and a block pin counts as PIN.
# Prints the number of crossing nets and the 30 largest groups as "count {from -> to}".
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![info exists ::env(CUT_X)]} { puts "ERROR: CUT_X is not set"; exit 1 }
set cut [expr {round($::env(CUT_X) * $dbu)}]

proc unit {name} {
    if {[regexp {^g_port\\\[(\d)\\\]\.u_front\.(launch_|stage3_|queue_|decision_)} $name -> p]} {
        return "port$p.centre"
    }
    if {[regexp {^g_port\\\[(\d)\\\]\.u_front\.g_entry} $name -> p]} { return "port$p.entry" }
    if {[regexp {^g_port\\\[(\d)\\\]\.u_front} $name -> p]} { return "port$p.front" }
    if {[regexp {^g_port\\\[(\d)\\\]\.u_table} $name -> p]} { return "port$p.table" }
    if {[regexp {^u_crossbar\.g_stop\\\[(\d)\\\]} $name -> p]} { return "stop$p" }
    if {[regexp {^u_control\.(u_[a-z_]+)} $name -> u]} { return $u }
    if {[regexp {^(u_[a-z_]+)} $name -> u]} { return $u }
    return ""
}

# Units reached from a net: forward through its loads, or backward through its driver.
proc reach {net forward depth} {
    set found [dict create]
    if {$depth > 6} { return $found }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] == $forward} continue
        set inst [$term getInst]
        set u [unit [$inst getName]]
        if {$u ne ""} { dict set found $u 1; continue }
        foreach other [$inst getITerms] {
            set next [$other getNet]
            if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} continue
            if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            foreach k [dict keys [reach $next $forward [expr {$depth + 1}]]] { dict set found $k 1 }
        }
    }
    if {[llength [$net getBTerms]] > 0} { dict set found PIN 1 }
    return $found
}

set groups [dict create]
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set boxes {}
    foreach term [$net getITerms] { lappend boxes [[$term getInst] getBBox] }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] { lappend boxes [$pin getBBox] }
    }
    set sides [dict create]
    foreach box $boxes { dict set sides [expr {([$box xMin] + [$box xMax]) / 2 < $cut}] 1 }
    if {[dict size $sides] < 2} continue
    incr crossing
    set from [join [lsort [dict keys [reach $net 0 0]]] ,]
    set to [join [lsort [dict keys [reach $net 1 0]]] ,]
    dict incr groups "$from -> $to"
}
puts "cut at x = $::env(CUT_X) um: $crossing nets cross"
set rows {}
dict for {k v} $groups { lappend rows [list $v $k] }
foreach row [lrange [lsort -integer -index 0 -decreasing $rows] 0 29] {
    puts [format "%6d  %s" [lindex $row 0] [lindex $row 1]]
}
