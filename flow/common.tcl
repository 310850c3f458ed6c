# Common set-up of every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set level $::env(LEVEL)
set build $::env(LEVEL_BUILD)
set flow_dir [file dirname [info script]]
source $flow_dir/settings/$level.tcl
# A grade's settings, read over the level's own: GRADE_SETTINGS names the
# folder that holds them (the 900 MHz grade's is settings/grade_900)
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)/$level.tcl
}

set_thread_count $::env(THREADS)

# Read the physical views
proc read_physical {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64 fakeram7_64x28} {
        read_lef $platform/lef/$macro.lef
    }
    foreach block [block_views lef] {
        read_lef $block
    }
}

# Read the slow corner's timing views
proc read_timing {} {
    global lib_dir
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64 fakeram7_64x28} {
        read_liberty $lib_dir/$macro.lib
    }
    foreach block [block_views lib] {
        read_liberty $block
    }
}

# Views of the hardened blocks that the top places
proc block_views {kind} {
    set views {}
    if {[info exists ::env(BLOCK_[string toupper $kind])]} {
        set views [string trim $::env(BLOCK_[string toupper $kind])]
    }
    return $views
}

# Read the level's constraints, and then those that EXTRA_SDC_FILE lists: the
# 900 MHz grade adds the B stepping's limits and its own from its first stage
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    if {[info exists ::env(EXTRA_SDC_FILE)]} {
        foreach file $::env(EXTRA_SDC_FILE) {
            read_sdc $file
        }
    }
}

# Set wire values and cell choices
proc set_parasitics_and_cells {} {
    global platform
    source $platform/setRC.tcl
    # Estimate clock wires on M5, which the tree uses, instead of the
    # platform's mean of 51 ohm/um.
    set_wire_rc -clock -layer M5
    set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
    # Bar the cells that EXTRA_DONT_USE lists, such as a grade's SLVT flops
    if {[info exists ::env(EXTRA_DONT_USE)] && [string trim $::env(EXTRA_DONT_USE)] ne ""} {
        set_dont_use $::env(EXTRA_DONT_USE)
    }

    # Give M8 and M9 the extraction rules' resistance, which the platform
    # leaves out and without which grid analysis stops (PSM-0021).
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Open the database of an earlier stage
proc load_stage {name} {
    global build
    read_physical
    read_timing
    read_db $build/$name.odb
    read_constraints
    set_parasitics_and_cells
}

# Save a stage's database, and its DEF for the other tools
proc save_stage {name {def 0}} {
    global build
    write_db $build/$name.odb
    if {$def} {
        write_def $build/$name.def
    }
    puts "saved $build/$name.odb"
}

# Routing layers of the level
proc set_level_layers {} {
    global max_signal_layer
    set_routing_layers -signal M2-$max_signal_layer -clock M2-$max_signal_layer
}
