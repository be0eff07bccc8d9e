read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# UNITS BY REGISTER NAME
# Only registers and clock gates keep their RTL names, so a unit's place is that of its
# registers. The first pattern that matches a name decides.
set units {}
for {set port 0} {$port < 4} {incr port} {
    lappend units "port $port entries" "^g_port\\\\\\\[$port\\\\\\\]\\.u_front\\.g_entry"
    lappend units "port $port launch" "^g_port\\\\\\\[$port\\\\\\\]\\.u_front\\.(launch_|u_launch_gate)"
    lappend units "port $port front" "^g_port\\\\\\\[$port\\\\\\\]\\.u_front\\."
}
for {set stop 0} {$stop < 4} {incr stop} {
    lappend units "stop $stop output" "^u_crossbar\\.g_stop\\\\\\\[$stop\\\\\\\]\\."
}
lappend units tracker {^u_tracker\.} learner {^u_control\.u_learner\.} \
    "slice map" {^u_control\.u_config\.u_slice_map\.} config {^u_control\.u_config\.} \
    "ring node" {^u_control\.u_ring_node\.}

set places {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {unit pattern} $units {
        if {[regexp $pattern $name]} {
            set box [$inst getBBox]
            dict lappend places $unit [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            break
        }
    }
}

# MEDIAN AND 5 TO 95% OF X
proc at {sorted share} {
    lindex $sorted [expr {int(round($share * ([llength $sorted] - 1)))}]
}
puts [format "%-16s %7s %8s %8s %8s" unit registers x_5pct median x_95pct]
foreach {unit pattern} $units {
    if {![dict exists $places $unit]} {
        puts "unit_spread: no register of $unit found"
        exit 1
    }
    set xs [lsort -real [dict get $places $unit]]
    puts [format "%-16s %7d %8.1f %8.1f %8.1f" $unit [llength $xs] [at $xs 0.05] [at $xs 0.5] [at $xs 0.95]]
}
