# per-net layer range for the clock trunks, a command of the place-and-route tool
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $clock_trunk_nets]
