# Constraints of one mode for hand-off

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl

# Time the routed database at the slow corner
# SDC_FILES lists the level's constraints and, at the B stepping, its
# additions. The port budgets resolve against the built tree, so the file
# written holds plain delays.
read_physical
foreach file [corner_libraries SS] {
    read_liberty $file
}
read_db $build/6_final.odb
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_parasitics_and_cells
read_spef $build/6_final.spef

# Write the mode's constraints
write_sdc -no_timestamp $::env(OUT_FILE)
puts "handoff sdc: $::env(OUT_FILE), mode $::env(SIGNOFF_MODE)"
