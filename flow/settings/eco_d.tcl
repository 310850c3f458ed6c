# D stepping ECO settings

# Transition margin, in percent of the 90 ps limit
set eco_slew_margin 3

# Hold margin, in ps, as the top's at the B and C steppings
set eco_hold_margin 6.0

# Layers of the nets that the spare-cell build reroutes
# Its nets are at most a few tens of microns long, so they stay on M2 to M5
# and the upper layers keep their wires.
set eco_d_bottom_layer M2
set eco_d_top_layer M5
