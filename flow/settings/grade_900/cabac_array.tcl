# Array top settings, 900 MHz grade

# Placement
# Setup repair took the buffer off se_tvalid in the grade's top of the
# mended RTL, which sign-off's electrical check failed.
set keep_port_buffers 1

# Spares
# The 800 MHz top's plan, in the same outline: a light grid with two BUFx4
# a point, and full clusters over the registers, the held address and the
# crossing's handshake, where the D change decodes. The grade's own cluster
# mix with a single BUFx4 and its register clusters alone left a D chain
# 100 um over one buffer's stage, with no spare buffer toward its loads.
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/../spares.tcl
set grade_spare_pitch [dict get $spare_pitch cabac_array]
set grade_spare_regions $spare_regions
set grade_spare_region_mix $spare_region_mix
set grade_spare_mix $spare_mix
