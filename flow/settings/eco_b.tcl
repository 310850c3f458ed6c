# B stepping ECO settings

# Transition margin, in percent of the 90 ps limit
set eco_slew_margin [dict create row_encoder 3 stream_writer 3 cabac_array 3]

# Hold margin, in ps
# The partitions need none beyond the 10 ps uncertainty. The top's port
# paths read about 2 ps worse in flat timing than on the partitions' views,
# because the port budgets count from the mean arrival over all registers.
# The top keeps 6 ps in hand, which leaves about 3 ps flat.
set eco_hold_margin [dict create row_encoder 0.0 stream_writer 0.0 cabac_array 6.0]
