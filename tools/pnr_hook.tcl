# Setup repair goes by the worst end and gives up on the rest while a few paths are far out of
# reach (RSZ-9960); this has it close every end that is within reach.
set_opt_config -close_reachable 1

# The tree builder spends skew on timing unless it is bounded, which left a few port
# registers over 100 ps from the mean; the port budgets allow 37 ps.
set ::clock_tree_options {-max_skew 30}
