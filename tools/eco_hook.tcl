# The frozen route has shorts, which stop a plain extraction; here the timer takes the
# parasitics with the faults reported as warnings.
proc extract_routed {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# The global and detailed routers keep the net within this length where they can.
proc bound_net_length {net length} {
    set_net_routing -max_length $length [get_nets [$net getName]]
}
