# Timing model of a routed partition at one corner

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl

# Read one corner alone
# With several corners loaded, each model took the slow corner's clock to
# output, which hides hold misses at the top.
set corner $::env(CORNER)
read_physical
foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_db $build/6_final.odb

# Time the routed partition on its extracted wires
# The SDC is read with SDC_FOR_VIEWS set, so without driving cells, which
# the model would otherwise count into every arc.
set ::clock_tree_built 1
read_constraints
set_parasitics_and_cells
read_spef $build/6_final.spef

write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
puts "timing model: $build/${level}_$corner.lib"
