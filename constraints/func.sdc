# CLOCKS
create_clock -name clk -period 740 [get_ports clk]
create_clock -name rr_clk -period 4000 [get_ports rr_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST PINS
# Test mode is held off in functional timing, which cuts the synchronizer bypasses.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is held off too, except where the flow sets ::scan_enable_free, so that shift
# paths are timed and get hold repair in the same session.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]
set ring [at_mean_arrival rr_clk]

# ROOT PORTS
set root_in [get_ports {rp?_valid rp?_addr[*] rp?_data[*] rp?_be[*] rp?_qh[*]}]
set_input_delay {*}$fabric -max 335 $root_in
set_input_delay {*}$fabric -min 0 $root_in
set_output_delay {*}$fabric -max 300 [get_ports rp?_ready]
set_output_delay {*}$fabric -min 0 [get_ports rp?_ready]

# MESH STOPS
set stop_in [get_ports {ms?_credit ms?_ack_valid ms?_ack_tag[*]}]
set stop_out [get_ports {ms?_valid ms?_addr[*] ms?_data[*] ms?_be[*] ms?_slice[*] ms?_push ms?_tag[*]}]
set_input_delay {*}$fabric -max 330 $stop_in
set_input_delay {*}$fabric -min 0 $stop_in
set_output_delay {*}$fabric -max 300 $stop_out
set_output_delay {*}$fabric -min 0 $stop_out

# SNOOP FEEDS
set snoop_in [get_ports {sn?_valid sn?_addr[*] sn?_core[*]}]
set_input_delay {*}$fabric -max 370 $snoop_in
set_input_delay {*}$fabric -min 0 $snoop_in

# REGISTER RING
set ring_in [get_ports {rr_rst_n rr_in_*}]
set ring_out [get_ports {rr_out_*}]
set_input_delay {*}$ring -max 2000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# TEST PORTS
set fabric_test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set fabric_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$fabric -max 370 $fabric_test_in
set_input_delay {*}$fabric -min 0 $fabric_test_in
set_output_delay {*}$fabric -max 300 $fabric_test_out
set_output_delay {*}$fabric -min 0 $fabric_test_out
set_input_delay {*}$ring -max 370 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 300 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# FABRIC RESET
# rst_n is asynchronous and enters through a two-flop synchronizer, so it is bounded to one
# fabric period instead of timed against a clock, and its hold check is dropped.
set_max_delay 740 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# RING AND FABRIC CROSSINGS
# From rr_clk to clk cross the ring request and the registered ring reset, each through a
# two-flop synchronizer, and the request's address, data and write bit, held stable while the
# request is up. This direction is bounded to one fabric period.
set_max_delay 740 -ignore_clock_latency -from [get_clocks rr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rr_clk] -to [get_clocks clk]
# From clk to rr_clk cross the acknowledge and the fabric reset (u_reset_sync.rst), each into a
# two-flop synchronizer of the ring node, and the held reply word (reply_data, reply_error),
# which changes only after the ring node has consumed the next request. The node takes
# reply_error only after the synchronized acknowledge, and its output register rr_out_data
# samples reply_data at every rr_clk edge with no packet passing, also while rr_out_valid is
# low, but selects it only from a read's synchronized acknowledge until the node consumes the
# next request. This direction is bounded to one fabric period the same way.
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rr_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rr_clk]
