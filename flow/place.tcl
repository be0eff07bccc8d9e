source [file join [file dirname [info script]] common.tcl]
load_stage 6_scan_stitch
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS AND DESIGN RULES
estimate_parasitics -placement
# Named cells, because the smallest usable buffer is a slow hold buffer. The output buffers
# of each stop join its output registers' box.
buffer_ports -inputs -buffer_cell $input_buffer
buffer_ports -outputs -buffer_cell $output_buffer
set block [ord::get_db_block]
for {set stop 0} {$stop < 4} {incr stop} {
    set group [$block findGroup "stop${stop}_outputs"]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || ![string match "ms${stop}_*" [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { $group addInst [$iterm getInst] }
        }
    }
}

repair_design

# TIMING
estimate_parasitics -placement
repair_timing -setup

# LEGAL PLACEMENT
detailed_placement
improve_placement

# Legalizing can carry a cell far from where repair sized it: at 56% one learner bank select
# went from +27 ps to -136 ps behind a small inverter that now drove 26 fF. A second repair on
# the legal placement mends such cells.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 7_place
save_stage 7_place
write_def $build/placed.def
