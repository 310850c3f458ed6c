# B stepping ECO settings

# Transition margin, in percent of the 90 ps limit
set eco_slew_margin [dict create row_encoder 3 stream_writer 3 cabac_array 3]

# Hold margin, in ps
# The row encoder needs none beyond the 10 ps uncertainty. The stream
# writer's input port paths read up to 6 ps worse at sign-off than here,
# because the sign-off counts the port budgets from an earlier register's
# clock arrival (bs_data[13] at -0.5 ps against +5.2 ps here), so it keeps
# 6 ps in hand. The top's port paths read about 2 ps worse in flat timing
# than on the partitions' views, because the port budgets count from the
# mean arrival over all registers. The top keeps 6 ps in hand, which leaves
# about 3 ps flat.
set eco_hold_margin [dict create row_encoder 0.0 stream_writer 6.0 cabac_array 6.0]
