source [file join [file dirname [info script]] eco_setup.tcl]
source [file join [file dirname [info script]] .. scripts port_registers.tcl]
source [file join [file dirname [info script]] .. scripts clock_detours.tcl]

# CLOCK NETS OF LATE PORT REGISTERS
# Port registers must be clocked within 5% of the period of the mean arrival. On the frozen
# route extracted with the patched rules, the clock path of each one that arrives more than
# 20 ps after the mean at SS is walked up to the port, and a net there that the frozen route
# took far around the crowding is listed for the ECO to route again.
extract_routed $patched/rcx_patterns.rules
set detoured [detoured_clock_nets $block 20.0]

set list [open $out/late_clock_nets.txt w]
foreach name $detoured {
    puts $list $name
}
close $list
