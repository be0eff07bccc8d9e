# Setup repair goes by the worst end and gives up on the rest while a few paths are far out of
# reach (RSZ-9960); this has it close every end that is within reach.
set_opt_config -close_reachable 1
