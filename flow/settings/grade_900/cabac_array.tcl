# Array top settings, 900 MHz grade

# Spares
# The top's cells lie thinly along its channels, so a light grid at the C
# stepping's pitch keeps every cell within reach, and full clusters at a
# 20 um pitch stand over the counters, read multiplexer and held read data,
# where the D change landed.
source [file dirname [info script]]/spares.tcl
set grade_spare_pitch 56.0
set grade_spare_regions {
    registers {u_cfg_regs.* u_ring_crossing.held_rdata*} 20.0
}
set grade_spare_region_mix $grade_spare_mix
set grade_spare_mix $grade_spare_light_mix
