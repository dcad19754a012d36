# repair settings of the place-and-route tool beyond OpenROAD's
# The core has room (about 59% of the L), so a picosecond of setup slack is priced at more area
# than the default, and the repair goes on to close the ends within reach when the worst stays.
set_opt_config -area_per_period 10 -close_reachable 1
