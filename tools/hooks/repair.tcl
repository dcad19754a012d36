# repair settings of the place-and-route tool beyond OpenROAD's
# the repair goes on to close the ends within reach when the worst end stays behind
set_opt_config -close_reachable 1

# Hold repairs on the extracted wires mend only the ends that miss. The tool otherwise pads ends
# that meet hold narrowly, and in the shift-mode repair, which cannot see functional setup, that
# padding downsized the gather_ready input buffer and took 19 ps of functional setup.
set late_hold_options [list -hold_missed_only]
