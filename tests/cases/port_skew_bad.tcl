# A copy of the clock-tree database in which one root-port register (behind rp1_data[0]) takes
# its clock through four extra delay cells, some 300 ps late at the slow corner. The port-skew
# check must fail on it.
source [file join [file dirname [info script]] .. .. flow common.tcl]
load_stage 8_clock
set block [ord::get_db_block]
# The first register that takes rp1_data[0], through the input buffer and any buffers that
# repair added behind it
set victim NULL
set nets [list [[$block findBTerm {rp1_data[0]}] getNet]]
for {set depth 0} {$depth < 6 && $victim eq "NULL" && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "D"} { set victim $inst }
            if {[regexp {^(BUF|HB)} $master]} { lappend next [[$inst findITerm Y] getNet] }
        }
    }
    set nets $next
}
if {$victim eq "NULL"} { error "no register behind rp1_data\[0\]" }
set pin "[$victim getName]/CLK"
for {set stage 0} {$stage < 4} {incr stage} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
        -buffer_name "skew_case_$stage" -net_name "skew_case_$stage"
}
puts "delayed the clock of [$victim getName]"
write_db $::build/cases/port_skew_bad.odb
