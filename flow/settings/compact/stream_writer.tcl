# Stream writer settings, compact derivative

# Floorplan
# The writer fills the south half east of encoder 2, so that encoder 2 ends
# west of the die's midline and no neck lies between it and the keep-out
# (the plan's "Compact derivative"). Its height is the first trial's: the
# SRAMs and a 7 um strip above them.
set core_size {136.080 93.420}

# Placement
set place_density 0.60

# Spares
# The grade's grid and mix
source [file dirname [info script]]/spares.tcl
set grade_spare_pitch 24.0
set grade_spare_regions {}
set grade_spare_region_mix {}
