# Row encoder settings, 900 MHz grade

# Floorplan
# Keep the 800 MHz part's core, so that the outline and pins stay
set core_size {59.832 147.960}

# Spares
# The grid of the C stepping, with the grade's mix. At 20 um every cell,
# the row control's and the FIFO's included, lies within 14 um of a cluster.
source [file dirname [info script]]/spares.tcl
set grade_spare_pitch 20.0
set grade_spare_regions {}
set grade_spare_region_mix {}
