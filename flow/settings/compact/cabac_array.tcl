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
# The 800 MHz top's plan, as at the grade: a light grid with two BUFx4 a
# point, and full clusters over the registers (28 um apart), the held
# address and the crossing's handshake, where the D change decodes.
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/../spares.tcl
set grade_spare_pitch [dict get $spare_pitch cabac_array]
set grade_spare_regions $spare_regions
set grade_spare_region_mix $spare_region_mix
set grade_spare_mix $spare_mix
