# the tree builder of the place-and-route tool takes its skew and slew bounds here
set cts_options [list -no_inverters -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)]
