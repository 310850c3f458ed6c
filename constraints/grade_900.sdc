# 900 MHz grade limits (ps)

# Read after a level's own constraints and the B stepping's, in every mode.
set grade_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set grade_mode $::env(SIGNOFF_MODE)
}

# Transition on every net
# The grade builds its clock trees afresh, so the 90 ps limit covers them
# too, and not only the data paths as at the B stepping.
set_max_transition 90 [current_design]

# Scan enable into the ring domain, in the flow
# The flow leaves scan_en and test_mode free, so their input delays on the
# core clock start paths into the ring node under the core-to-ring bound of
# one core period. They switch only in shift mode, where both clocks run at
# 10 ns and sign-off times them, so the flow bounds them by the shift period.
if {$grade_mode eq "flow" && [llength [get_clocks -quiet ring_clk]]} {
    set_max_delay 10000 -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
}
