# Array top settings, compact derivative

# Floorplan
# Spines sized from what they carry (the plan's "Compact derivative"). The
# floorplan script snaps each to the partitions' grid, which gives 19.2 um
# for the vertical spine and 29.2 um for the horizontal one, whose part
# below the midline is the only way east past the inside corner.
set vertical_spine 18.0
set horizontal_spine 28.0

# Placement
# Setup repair took the buffers off three syntax-element inputs in the first
# compact top, which sign-off's electrical check failed.
set keep_port_buffers 1

# Spares
# The grade's light grid, with full clusters over the registers where the D
# change landed. The register block spreads over 107 x 49 um along the
# narrower spines, where the grade's 20 um pitch took 2.4% of the cell area
# in spares, so the clusters stand 26 um apart, which still puts one within
# about 16 um of every register-block cell.
source [file dirname [info script]]/spares.tcl
set grade_spare_pitch 56.0
set grade_spare_regions {
    registers {u_cfg_regs.* u_ring_crossing.held_rdata*} 26.0
}
set grade_spare_region_mix $grade_spare_mix
set grade_spare_mix $grade_spare_light_mix
