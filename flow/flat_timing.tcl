# Flat timing of the array

set root [file normalize [file dirname [info script]]/..]
set build [file normalize $root/build]
if {[info exists ::env(BUILD)]} {
    set build [file normalize $::env(BUILD)]
}

# Select the corner, mode and view
# VIEW=top times the top alone on the partitions' timing views, for comparison.
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set view flat
if {[info exists ::env(VIEW)]} {
    set view $::env(VIEW)
}
if {$corner ni {SS FF} || $mode ni {func shift} || $view ni {flat top}} {
    error "flat_timing: CORNER must be SS or FF, SIGNOFF_MODE func or shift, VIEW flat or top"
}
# Select the stepping
# STEPPING=b, c or d reads that stepping's databases and adds the B
# constraints, which the C and D steppings keep. DB_STEPPING reads another
# stepping's databases, to time the A layout at B limits. STEPPING=g900
# reads a grade's databases, which lie where the A stepping's do in the
# grade's own BUILD, with the B constraints at the grade's period.
# STEPPING=compact reads the compact derivative's the same way, at 800 MHz.
set stepping a
if {[info exists ::env(STEPPING)]} {
    set stepping $::env(STEPPING)
}
set db_stepping $stepping
if {[info exists ::env(DB_STEPPING)]} {
    set db_stepping $::env(DB_STEPPING)
}
if {$stepping ni {a b c d g900 compact} || $db_stepping ni {a b c d g900 compact}} {
    error "flat_timing: STEPPING and DB_STEPPING must be a, b, c, d, g900 or compact"
}
if {$stepping eq "g900" && (![info exists ::env(CORE_PERIOD_PS)] || $::env(CORE_PERIOD_PS) != 1111)} {
    error "flat_timing: the g900 grade needs CORE_PERIOD_PS=1111"
}
set db_folder [expr {$db_stepping in {a g900 compact} ? "" : "$db_stepping/"}]

# Read the C partitions under the D top, which changes the top alone
set part_folder [expr {$db_stepping eq "d" ? "c/" : $db_folder}]
set out_dir $build/flat
if {$stepping ne "a"} {
    set out_dir $build/flat_$stepping
}
file mkdir $out_dir
set tag ${view}_${corner}_$mode
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set partitions {row_encoder stream_writer}
set instances {
    u_row_encoder_0 row_encoder
    u_row_encoder_1 row_encoder
    u_row_encoder_2 row_encoder
    u_row_encoder_3 row_encoder
    u_stream_writer stream_writer
}
if {[info commands set_thread_count] ne "" && [info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
puts "flat_timing: $view at $corner in $mode mode, $stepping stepping on the $db_stepping databases"

# Fail on a missing input
proc need {path} {
    if {![file readable $path]} {
        error "flat_timing: cannot read $path"
    }
    return $path
}

# Read the physical views
# The router needs a LEF master for every leaf instance; sta needs none.
if {[info commands read_lef] ne ""} {
    read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {L R SL} {
        read_lef [need $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64 fakeram7_64x28} {
        read_lef [need $platform/lef/$macro.lef]
    }
    if {$view eq "top"} {
        foreach partition $partitions {
            read_lef [need $build/$partition/$partition.lef]
        }
    }
}

# Read the corner's Liberty
# The kit ships a later release of some fast libraries beside the first;
# the first is the one that synthesis matched, as in the flow.
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {![llength $found]} {
            error "flat_timing: no $group $vt library at $corner"
        }
        read_liberty [lindex $found 0]
    }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64 fakeram7_64x28} {
    read_liberty [need $lib_dir/$macro.lib]
}
if {$view eq "top"} {
    foreach partition $partitions {
        read_liberty [need $build/$partition/$part_folder${partition}_$corner.lib]
    }
}

# Read the netlists and link the top
read_verilog [need $build/cabac_array/${db_folder}6_final.v]
if {$view eq "flat"} {
    foreach partition $partitions {
        read_verilog [need $build/$partition/${part_folder}6_final.v]
    }
}
# The router flattens the netlist unless told to keep the hierarchy, which
# the instance paths of read_spef need.
set link_options {}
if {[info commands read_lef] ne ""} {
    set link_options -hier
}
if {[catch {link_design {*}$link_options cabac_array} message]} {
    error "flat_timing: link of cabac_array failed: $message"
}

# Check that each partition instance was linked
dict for {instance partition} $instances {
    set cell [get_cells -quiet $instance]
    if {![llength $cell]} {
        error "flat_timing: no instance $instance"
    }
    set reference [get_property $cell ref_name]
    # Linking by hierarchy gives each further copy a module name of its own.
    if {$reference ne $partition && ![string match ${partition}_$instance $reference]} {
        error "flat_timing: $instance is $reference, expected $partition"
    }
    if {$view eq "flat" && ![llength [get_cells -quiet $instance/*]]} {
        error "flat_timing: $instance is linked as a black box"
    }
}
set leaf_count [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == false" *]]
puts "flat_timing: linked cabac_array, $leaf_count leaf instances"

# Read the parasitics
# Each level is extracted once with the kit's single RC set, so one file per
# level serves both corners.
read_spef [need $build/cabac_array/${db_folder}6_final.spef]
if {$view eq "flat"} {
    dict for {instance partition} $instances {
        read_spef -path $instance [need $build/$partition/${part_folder}6_final.spef]
    }
}

# Apply the top's constraints on the built tree
set ::clock_tree_built 1
read_sdc [need $root/constraints/cabac_array.sdc]
if {$stepping ne "a"} {
    read_sdc [need $root/constraints/b_stepping.sdc]
}
if {$stepping in {g900 compact}} {
    read_sdc [need $root/constraints/grade_900.sdc]
}
set_propagated_clock [all_clocks]

# Check that every loaded net has parasitics
# Drivers of unloaded nets (unused adder carries, spare SRAM outputs) are
# listed as unannotated too, so only a driver with loads fails the session.
set annotation $out_dir/$tag.annotation
report_parasitic_annotation -report_unannotated > $annotation
set missing {}
set unloaded 0
set handle [open $annotation]
while {[gets $handle line] >= 0} {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        lappend missing $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    } else {
        incr unloaded
    }
}
close $handle
if {[llength $missing]} {
    error "flat_timing: [llength $missing] loaded drivers have no parasitics, among them [lrange $missing 0 4]"
}
puts "flat_timing: parasitics on every loaded net, $unloaded unloaded drivers without"

# Report the session's figures
set setup [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/$tag.setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $out_dir/$tag.hold.rpt
report_checks -path_delay max -format full_clock_expanded >> $out_dir/$tag.setup.rpt
report_checks -path_delay min -format full_clock_expanded >> $out_dir/$tag.hold.rpt
set figures [open $out_dir/$tag.figures w]
puts $figures [format "view %s corner %s mode %s cells %d setup_ps %.1f tns_ps %.1f hold_ps %.1f hold_tns_ps %.1f" \
    $view $corner $mode $leaf_count $setup $tns $hold $hold_tns]
close $figures
puts [format "flat_timing: %s %s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" \
    $view $corner $mode $setup $tns $hold]
