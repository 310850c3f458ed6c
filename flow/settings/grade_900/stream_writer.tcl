# Stream writer settings, 900 MHz grade

# Floorplan
# Keep the 800 MHz part's core, so that the outline and pins stay
set core_size {126.900 94.230}

# Spares
# A grid over the level, and a denser one over the completion and AXI
# control
source [file dirname [info script]]/spares.tcl
set grade_spare_pitch 26.0
set grade_spare_regions {
    control {u_completion.* u_axi_port.*} 12.0
}
