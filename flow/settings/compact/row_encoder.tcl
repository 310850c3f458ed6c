# Row encoder settings, compact derivative

# Floorplan
# The plan's section "Compact derivative" derives the starting utilization
# from the slot: at 68% the core is 59.832 x 124.200 um, and four encoders
# with a 29 um horizontal spine fit the west arm of an L under 88,000 um2.
# The core keeps the 800 MHz part's width (the SRAM row and its pin
# channels), so the encoder is shorter, not narrower.
set utilization 0.68
# The context file and coder stay under a lower density, at the 800 MHz
# part's ratio to the average (40% at 54%).
set middle_density 50

# Placement
# At the 800 MHz part's ratio to the starting utilization (0.62 at 54%)
set place_density 0.78

# Spares
# The grade's grid and mix
source [file dirname [info script]]/spares.tcl
set grade_spare_pitch 20.0
set grade_spare_regions {}
set grade_spare_region_mix {}
