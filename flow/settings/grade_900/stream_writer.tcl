# Stream writer settings, 900 MHz grade

# Floorplan
# Keep the 800 MHz part's core, so that the outline and pins stay
set core_size {126.900 94.230}

# Spares
# The grid of the C stepping, with the grade's mix. At 24 um every cell,
# the completion's and the AXI port's included, lies within 17 um of a cluster.
source [file dirname [info script]]/spares.tcl
set grade_spare_pitch 24.0
set grade_spare_regions {}
set grade_spare_region_mix {}
