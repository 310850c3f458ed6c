# Spare cell settings, 900 MHz grade

# Cluster mix
# Every cluster holds the gate types that the D change needed (INV, NAND2,
# NOR2, OAI21 and AOI21), with x2 drives and a BUFx4 for nets of 20 um and
# more, where the D change's x1 spares broke the 90 ps transition limit. AO22
# with a spare inverter stands in for a mux.
set grade_spare_mix {
    INVx1_ASAP7_75t_L 2
    INVx2_ASAP7_75t_L 1
    NAND2x1_ASAP7_75t_L 2
    NAND2x2_ASAP7_75t_L 1
    NOR2x1_ASAP7_75t_L 2
    NOR2x2_ASAP7_75t_L 1
    AOI21x1_ASAP7_75t_L 2
    OAI21x1_ASAP7_75t_L 2
    BUFx4_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 1
    XOR2x2_ASAP7_75t_L 1
    SDFHx1_ASAP7_75t_L 1
}

# Light mix
# One of each gate type and drive, for the sparse grid over a level whose
# cells lie thinly, so that the dense clusters can go where fixes land.
set grade_spare_light_mix {
    INVx1_ASAP7_75t_L 1
    INVx2_ASAP7_75t_L 1
    NAND2x1_ASAP7_75t_L 1
    NAND2x2_ASAP7_75t_L 1
    NOR2x1_ASAP7_75t_L 1
    NOR2x2_ASAP7_75t_L 1
    AOI21x1_ASAP7_75t_L 1
    OAI21x1_ASAP7_75t_L 1
    BUFx4_ASAP7_75t_L 1
}
