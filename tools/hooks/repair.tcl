# repair settings of the place-and-route tool beyond OpenROAD's
# the repair goes on to close the ends within reach when the worst end stays behind
set_opt_config -close_reachable 1
