# per-net layer range for the clock trunks, a command of the place-and-route tool
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $clock_trunk_nets]
# the router's option that routes the listed nets first, for the clock trunks routed again in
# the eco stage
set trunk_first_option -first_nets
