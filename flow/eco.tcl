# B stepping ECO

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings/eco_b.tcl

# Open the routed A database on its extracted wires
# SDC_FILE holds the level's A constraints and B_SDC_FILE the B stepping's
# additions, read in flow mode with the scan controls free.
set eco_dir $build/b
file mkdir $eco_dir/reports
read_physical
read_corners {ss SS ff FF}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(B_SDC_FILE)
set_parasitics_and_cells
foreach corner {ss ff} {
    read_spef -corner $corner $build/6_final.spef
}
set_routing_layers -signal M2-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set block [ord::get_db_block]
set report [open $eco_dir/reports/eco.txt w]

# Print a line to the log and the ECO report
proc note {text} {
    global report
    puts "eco: $text"
    puts $report $text
}

# Count the nets over their transition limit at the slow corner
proc slew_misses {} {
    with_output_to_variable text {report_check_types -max_slew -violators -corner ss}
    regexp -all {\(VIOLATED\)} $text
}

# Give the figures of the moment
proc note_figures {when} {
    note [format "%s: setup ss %.1f ps, hold ss %.1f ps, hold ff %.1f ps, %d pins over the transition limit" \
        $when [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff] [slew_misses]]
}

# Fill cells of every threshold, as the route stage lays them
set fill_cells {}
foreach vt {L SL R} {
    foreach size {10 6 4 2 1} {
        lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set fill_pattern {^(FILLER|DECAP)}

# Keep the start's cells and places
set start {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $fill_pattern $master]} {
        continue
    }
    dict set start [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
note "start: [dict size $start] cells of $level besides fill, from $build/6_final.odb"
note_figures before

# Freeze the clock tree
# The tree's nets and the cells that drive them stay as built.
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set_dont_touch [get_nets [$net getName]]
    incr clock_nets
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
        }
    }
}
note "frozen: $clock_nets clock nets and their drivers"
if {$clock_nets == 0} {
    error "eco: no clock net found, so the tree cannot be frozen"
}

# Open the rows for new cells
global_route -start_incremental
remove_fillers

# Repair transitions
repair_design -slew_margin [dict get $eco_slew_margin $level]
note_figures "after transition repair"

# Repair hold where it misses the level's margin
# Only the ends under the margin are padded, which keeps the change small.
set hold_margin [dict get $eco_hold_margin $level]
if {[worst_slack -min -corner ss] < $hold_margin || [worst_slack -min -corner ff] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0
    note_figures "after hold repair"
} else {
    note "hold: every end meets the margin of $hold_margin ps, nothing padded"
}

# Place the new and resized cells, fill the rows, route the changed nets
# and extract them. Every other cell of the start is held, so that only
# what the ECO added or changed can move.
proc place_route_extract {} {
    global block start fill_cells eco_dir route_iterations platform violations
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement

    filler_placement $fill_cells
    global_connect
    check_placement

    global_route -end_incremental
    set violations_file $eco_dir/reports/route_drc.rpt
    detailed_route -output_drc $violations_file -droute_end_iter $route_iterations \
        -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1
    set violations 0
    if {[file exists $violations_file]} {
        set in [open $violations_file]
        while {[gets $in line] >= 0} {
            if {[string match "violation type*" $line]} {
                incr violations
            }
        }
        close $in
    }
    note "route: $violations router violations"

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $eco_dir/6_final.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $eco_dir/6_final.spef
    }
}
place_route_extract
note_figures "after routing"

# Repair again on the extracted wires
# A net that the repair judged on its estimate can come out over the limit
# once routed, so a second round repairs it on the extracted wires.
if {[slew_misses] > 0} {
    global_route -start_incremental
    remove_fillers
    repair_design -slew_margin [dict get $eco_slew_margin $level]
    note_figures "after the second transition repair"
    place_route_extract
    note_figures "after routing again"
}

# Count what changed
set added 0
set resized 0
set moved 0
set hold_buffers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp $fill_pattern $master]} {
        continue
    }
    if {![dict exists $start $name]} {
        incr added
        continue
    }
    lassign [dict get $start $name] old_master x y orient
    if {$old_master ne $master} {
        incr resized
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr moved
    }
}
set now 0
foreach inst [$block getInsts] {
    if {![regexp $fill_pattern [[$inst getMaster] getName]]} {
        incr now
    }
}
set removed [expr {[dict size $start] + $added - $now}]
note [format "changes: %d cells added, %d resized, %d moved (%.2f%% of %d), %d removed" \
    $added $resized $moved [expr {100.0 * $moved / [dict size $start]}] [dict size $start] $removed]

# Save the B database, its netlist and DEF
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v

report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} > $eco_dir/reports/6_final_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded \
    > $eco_dir/reports/6_final_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/reports/6_final_limits.rpt
close $report
