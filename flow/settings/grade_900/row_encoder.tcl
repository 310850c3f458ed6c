# Row encoder settings, 900 MHz grade

# Floorplan
# Keep the 800 MHz part's core, so that the outline and pins stay
set core_size {59.832 147.960}

# Spares
# A grid over the level, and a denser one over the row control and the
# FIFO's control, where the steppings' fixes landed
source [file dirname [info script]]/spares.tcl
set grade_spare_pitch 22.0
set grade_spare_regions {
    control {u_back.u_row_ctrl.* u_se_fifo.*} 12.0
}
