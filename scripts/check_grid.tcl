source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]

# GRID ALONE
# Signal wires bring markers of their own, and a database without a grid has nothing to find.
set wired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr wired
    }
}
if {$wired} {
    error "$wired signal nets have wires; the check takes the supply grid alone"
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set shapes 0
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            incr shapes [llength [$swire getWires]]
        }
    }
    if {$shapes == 0} {
        error "$name has no supply wiring"
    }
    puts "$name: $shapes shapes and vias"
}

# ROUTER CHECK
# The checker cannot write through a symbolic link, so the report path is resolved first.
set report [file normalize $::env(CHECK_REPORT)]
file mkdir [file dirname $report]
file delete $report
drt::check_drc -output_file $report

set markers 0
set kinds [dict create]
set kind ""
set handle [open $report]
while {[gets $handle line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
        incr markers
    } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
        dict incr kinds "$kind on $layer"
    }
}
close $handle

dict for {what count} $kinds {
    puts "MISS $count markers: $what"
}
if {$markers} {
    puts "grid check: $markers router markers, see $report"
    exit 1
}
puts "grid check: no router markers"
