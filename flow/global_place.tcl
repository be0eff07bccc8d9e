source [file join [file dirname [info script]] common.tcl]
load_stage 4_scan_swap
load_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# STOP OUTPUT REGISTERS
# The last stage is pure transport with a full cycle, while the output budget leaves far
# less, so each stop's output registers are held in a box under that stop's own pins. Where
# the ring-table row covers the edge, the box lies just below the row and not in its pin
# channels, so that the wires to the pins run straight up over the SRAMs.

for {set stop 0} {$stop < 4} {incr stop} {
    set flops {}
    set low_x [$core xMax]
    set high_x [$core xMin]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || ![string match "ms${stop}_*" [$bterm getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set low_x [expr {min($low_x, [$box xMin])}]
        set high_x [expr {max($high_x, [$box xMax])}]
        foreach inst [output_cone [$bterm getNet]] {
            dict set flops $inst 1
        }
    }
    set high_y [$core yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $memory_master} continue
        set macro [$inst getBBox]
        if {[$macro xMax] > $low_x && [$macro xMin] < $high_x && [$macro yMax] > $high_y - round($output_box_depth * $dbu)} {
            set high_y [expr {min($high_y, [$macro yMin] - round($macro_halo * $dbu))}]
        }
    }
    set low_y [expr {$high_y - round($output_box_depth * $dbu)}]
    set region [odb::dbRegion_create $block "stop${stop}_outputs"]
    odb::dbBox_create $region $low_x $low_y $high_x $high_y
    set group [odb::dbGroup_create $region "stop${stop}_outputs"]
    foreach flop [dict keys $flops] {
        $group addInst $flop
    }
    puts [format "stop %d: %d output registers and their drivers held in x %.1f to %.1f, y %.1f to %.1f um" $stop [dict size $flops] \
        [expr {double($low_x) / $dbu}] [expr {double($high_x) / $dbu}] [expr {double($low_y) / $dbu}] [expr {double($high_y) / $dbu}]]
}

global_placement -timing_driven -routability_driven -density $place_density

report_stage 5_global_place
save_stage 5_global_place
