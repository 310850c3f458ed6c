# D stepping by reconnection alone

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings/eco_d.tcl

# Open the routed C database on its extracted wires
set start_dir $build/c
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$build/d/spares"}]
file mkdir $eco_dir/reports
read_physical
read_corners {ss SS ff FF}
read_db $start_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(B_SDC_FILE)
set_parasitics_and_cells
foreach corner {ss ff} {
    read_spef -corner $corner $start_dir/6_final.spef
}
set block [ord::get_db_block]
set report [open $eco_dir/reports/eco.txt w]

# Print a line to the log and the ECO report
proc note {text} {
    global report
    puts "eco: $text"
    puts $report $text
    flush $report
}

# Count the pins over their transition limit at the slow corner
proc slew_misses {} {
    with_output_to_variable text {report_check_types -max_slew -violators -corner ss}
    regexp -all {\(VIOLATED\)} $text
}

# Give the figures of the moment
proc note_figures {when} {
    note [format "%s: setup ss %.1f ps, hold ss %.1f ps, hold ff %.1f ps, %d pins over the transition limit" \
        $when [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff] [slew_misses]]
}

# Keep every cell's master, place and orientation
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
note "start: [dict size $start] cells, fill included, from $start_dir/6_final.odb"
note_figures before

# Read the patch's connections
source $::env(SPARE_PATCH)
global_route -start_incremental

# Make the patch's nets
foreach name $patch_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create $block $name
}

# Reconnect the spares' and registers' pins
# A spare and its tie net carry dont_touch, which odb honours, so the flags
# come off for the change and go back on after it.
set touched [dict create]
set used_spares {}
foreach connection $patch_connections {
    lassign $connection inst_name pin net_name
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: $inst_name or $net_name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend used_spares $inst
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name $net
}
foreach inst [lsort -unique $used_spares] {
    $inst setDoNotTouch 1
}
note "connections: [llength $patch_connections] pins on [llength $patch_nets] new nets, [llength [lsort -unique $used_spares]] spares used"

# Reroute only the nets whose pins changed
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
note "nets rerouted: [dict size $touched] ([join [lsort [dict keys $touched]] { }]), $destroyed with wires before"
set_routing_layers -signal $eco_d_bottom_layer-$eco_d_top_layer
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

# Check that only connections changed
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        note "cell added: $name"
        incr changed
        continue
    }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start $name]} {
        note "cell moved or resized: $name"
        incr changed
    }
}
if {[llength [$block getInsts]] != [dict size $start]} {
    note "cells removed: [expr {[dict size $start] - [llength [$block getInsts]]}]"
    incr changed
}
note "cells: $changed added, removed, moved or resized"

# Save the D database, its netlist and DEF
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v

# Extract the wires and time both corners on them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $eco_dir/6_final.spef
}
note_figures "after routing"
report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} > $eco_dir/reports/6_final_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded \
    > $eco_dir/reports/6_final_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/reports/6_final_limits.rpt
foreach corner {ss ff} {
    foreach kind {max min} {
        report_checks -path_delay $kind -corner $corner -through [get_nets $patch_nets] -format full \
            > $eco_dir/reports/patch_${kind}_$corner.rpt
    }
}

# Time the existing nets whose pins changed
# A bypassed buffer shortens its net by one stage, which hold must allow.
set changed_nets [lsort [lmap name [dict keys $touched] {
    expr {[lsearch -exact $patch_nets $name] < 0 && ![string match spare_* $name] ? $name : [continue]}
}]]
foreach corner {ss ff} {
    foreach kind {max min} {
        report_checks -path_delay $kind -corner $corner -through [get_nets $changed_nets] -group_path_count 5 \
            -format end > $eco_dir/reports/changed_${kind}_$corner.rpt
    }
}
close $report
if {$changed > 0} {
    error "eco: $changed cells were added, removed, moved or resized"
}
