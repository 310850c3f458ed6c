# C stepping ECO settings

# Transition margin, in percent of the 90 ps limit
set eco_slew_margin 3

# Hold margin, in ps
# As at the B stepping: the partitions need none beyond the 10 ps
# uncertainty, and the top keeps 6 ps in hand for flat timing.
set eco_hold_margin [dict create row_encoder 0.0 stream_writer 0.0 cabac_array 6.0]
