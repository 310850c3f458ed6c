# Hold and transition misses by class

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl

# Open the database on its extracted wires
# DB_DIR names the folder of the routed database (the A stepping's by
# default), and SIGNOFF_MODE the mode whose constraints are read.
set db_dir $build
if {[info exists ::env(DB_DIR)]} {
    set db_dir $::env(DB_DIR)
}
set mode $::env(SIGNOFF_MODE)
set tag $::env(REPORT_TAG)
read_physical
read_corners {ss SS ff FF}
read_db $db_dir/6_final.odb
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_parasitics_and_cells
foreach corner {ss ff} {
    read_spef -corner $corner $db_dir/6_final.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $db_dir/reports
set out [open $db_dir/reports/misses_${tag}_$mode.txt w]

# Print a line to the log and the report
proc note {text} {
    global out
    puts $text
    puts $out $text
}

# Kind of a hard macro instance, or none
proc macro_kind {instance_name} {
    set inst [[ord::get_db_block] findInst $instance_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        return none
    }
    expr {[string match fakeram* [[$inst getMaster] getName]] ? "sram_pin" : "partition_pin"}
}

# Class of a hold path by its start and end
proc hold_class {path} {
    global mode
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {$mode eq "shift"} {
        return scan_shift
    }
    if {[get_property $start is_port]} {
        return port_input
    }
    if {[get_property $end is_port]} {
        return port_output
    }
    set kind [macro_kind [get_full_name [get_property $end instance]]]
    if {$kind ne "none"} {
        return $kind
    }
    return register
}

# Count hold misses at each corner
# Ends within 50 ps of a miss are gathered, so that each class shows its
# worst slack even where nothing misses.
note "misses: $level in $mode mode, database $db_dir/6_final.odb"
set classes [expr {$mode eq "shift" ? {scan_shift} : {port_input port_output sram_pin partition_pin register}}]
foreach corner {ss ff} {
    set found {}
    foreach class $classes {
        dict set found $class [list 0 0 {} {}]
    }
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 50.0]
    set misses 0
    foreach path $paths {
        set class [hold_class $path]
        set slack [get_property $path slack]
        lassign [dict get $found $class] count near worst worst_end
        incr near
        if {$slack < 0.0} {
            incr count
            incr misses
        }
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
            set worst_end [get_full_name [get_property $path endpoint]]
        }
        dict set found $class [list $count $near $worst $worst_end]
    }
    note [format "hold %s: %d endpoints miss, worst slack %.1f ps" $corner $misses [worst_slack -min -corner $corner]]
    dict for {class figures} $found {
        lassign $figures count near worst worst_end
        if {$worst eq {}} {
            note [format "  hold %s %-14s %5d endpoints miss, none within 50 ps" $corner $class $count]
        } else {
            note [format "  hold %s %-14s %5d endpoints miss, %5d within 50 ps, worst %6.1f ps at %s" \
                $corner $class $count $near $worst $worst_end]
        }
    }
}

# Count transition misses at the slow corner by driver
# A miss is counted once for its net, at the worst pin, with the driver's
# cell, the net's fanout and its routed length.
with_output_to_variable text {report_check_types -max_slew -violators -corner ss}
set nets {}
foreach line [split $text "\n"] {
    if {[llength $line] < 4 || ![string is double -strict [lindex $line 2]] || [lindex $line end] ne "(VIOLATED)"} {
        continue
    }
    set pin_name [lindex $line 0]
    set slew [lindex $line 2]
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        set net_name $pin_name
        set driver port
    } else {
        set net_name [get_full_name [get_nets -of_objects $pin]]
        set driver_pins [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
        set driver port
        if {[llength $driver_pins]} {
            set driver [get_property [get_property [lindex $driver_pins 0] instance] ref_name]
        }
    }
    if {![dict exists $nets $net_name] || $slew > [lindex [dict get $nets $net_name] 1]} {
        dict set nets $net_name [list $driver $slew]
    }
}
set by_driver {}
foreach net_name [dict keys $nets] {
    lassign [dict get $nets $net_name] driver slew
    set net [$block findNet $net_name]
    set fanout 0
    set length 0.0
    if {$net ne "NULL"} {
        set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set length [expr {double([$wire getLength]) / $dbu}]
        }
    }
    set kind [expr {[string match fakeram* $driver] ? "sram" : "cell"}]
    set key "$kind $driver"
    if {![dict exists $by_driver $key]} {
        dict set by_driver $key [list 0 0.0 0 0.0 $net_name]
    }
    lassign [dict get $by_driver $key] count worst most_fanout longest worst_net
    incr count
    if {$slew > $worst} {
        set worst $slew
        set worst_net $net_name
    }
    set most_fanout [expr {max($most_fanout, $fanout)}]
    set longest [expr {max($longest, $length)}]
    dict set by_driver $key [list $count $worst $most_fanout $longest $worst_net]
}
note [format "transition ss: %d nets miss" [dict size $nets]]
foreach corner {ss ff} {
    note [format "setup %s: worst slack %.1f ps" $corner [worst_slack -max -corner $corner]]
}
foreach key [lsort [dict keys $by_driver]] {
    lassign [dict get $by_driver $key] count worst most_fanout longest worst_net
    note [format "  transition %-30s %4d nets, worst %6.1f ps, fanout up to %3d, wire up to %6.1f um, at %s" \
        $key $count $worst $most_fanout $longest $worst_net]
}
close $out
