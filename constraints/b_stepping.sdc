# B stepping limits (ps)

# Read after a level's own constraints, in every mode. The clocks, derates,
# budgets and exceptions stay those of the A stepping.

# Hold uncertainty at every corner
set_clock_uncertainty -hold 10 [all_clocks]

# Transition on signal nets
# The limit is tied to the data paths of each clock, so it leaves the frozen
# clock tree at the A stepping's 120 ps. It also covers the nets that the
# SRAMs drive, which the B stepping does not name; their loads are cut where
# the pin is over it.
set_max_transition -data_path 90 [all_clocks]
