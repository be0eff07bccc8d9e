# Setup repair goes by the worst end and gives up on the rest while a few paths are far out of
# reach (RSZ-9960); this has it close every end that is within reach.
set_opt_config -close_reachable 1

# CI runs the whole flow within three hours, so while the route does not close, detailed
# routing stops after an hour and leaves its markers for the route check.
set ::detail_route_options {-droute_time_limit 3600}

# Each payload entry's clock gate feeds a word that the placer spreads over the whole buffer, so
# its branch spans about 100 um; on global routes those branches arrived 100 ps late and hold
# failed on 12,000 scan and data inputs. Copies of a gate near each group of its flops keep
# the gated branches short.
# The tree is built to 4% of the period rather than the builder's 10%, which would leave the
# port registers nothing of their 5% around the mean for routing and the late kit update.
set ::clock_tree_options {-clone_clock_gates -max_skew 4%}

# The global and detailed routers keep the net within this length where they can.
proc bound_net_length {net length} {
    set_net_routing -max_length $length [get_nets [$net getName]]
}

# Register pins reached from the pins through any logic, and register pins that reach them
proc fanout_endpoints {pins} {
    return [get_fanout -from $pins -endpoints_only -flat]
}

proc fanin_startpoints {pins} {
    return [get_fanin -to $pins -startpoints_only -flat]
}
