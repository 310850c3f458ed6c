# Array top settings, 900 MHz grade

# Power grid
# Widen the M8 and M9 straps at the same pitch for the higher current
set upper_strap_width 2.0
set upper_strap_spacing 0.6

# Spares
# A sparse grid over the channels, and a dense one over the register block
# and ring node, where the D change landed
source [file dirname [info script]]/spares.tcl
set grade_spare_pitch 64.0
set grade_spare_regions {
    registers {u_cfg_regs.* u_ring_crossing.* u_ring_node.* u_handoff_monitor.*} 14.0
}
