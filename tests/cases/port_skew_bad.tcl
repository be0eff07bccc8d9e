# A copy of the clock-tree database in which one root-port register (behind rp1_data[0]) takes
# its clock through four extra delay cells, some 300 ps late at the slow corner. The port-skew
# check must fail on it.
source [file join [file dirname [info script]] .. .. flow common.tcl]
load_stage 8_clock
set block [ord::get_db_block]
load_hook
# A register that takes rp1_data[0], found as the check finds port registers
source [file join [file dirname [info script]] .. .. scripts port_registers.tcl]
set victim ""
foreach pin [fanout_endpoints [get_ports {rp1_data[0]}]] {
    set victim [register_of $pin]
    if {$victim ne ""} break
}
if {$victim eq ""} { error "no register behind rp1_data\[0\]" }
set pin "[$victim getName]/CLK"
for {set stage 0} {$stage < 4} {incr stage} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
        -buffer_name "skew_case_$stage" -net_name "skew_case_$stage"
}
puts "delayed the clock of [$victim getName]"
write_db $::build/cases/port_skew_bad.odb
