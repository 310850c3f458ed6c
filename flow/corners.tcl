# Timing at several corners

# Oldest release of a library
# The kit ships a later release of some fast libraries beside the first,
# with the same cells, and the first is the one that synthesis matched.
proc first_file {pattern} {
    lindex [lsort [glob $pattern]] 0
}

# Liberty files of one corner (SS, TT or FF)
# The fakeram macros have a typical view only, so every corner reads the same
# file, and the SDC gives them a wider derate. A hardened block's view of the
# corner sits beside its slow view.
proc corner_libraries {tag} {
    global lib_dir
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            lappend files [first_file $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
        }
        lappend files [first_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    }
    foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64 fakeram7_64x28} {
        lappend files $lib_dir/$macro.lib
    }
    foreach block [block_views lib] {
        lappend files [regsub {_SS\.lib$} $block _$tag.lib]
    }
    return $files
}

# Read the libraries of the named corners, each under its own name
proc read_corners {corners} {
    define_corners {*}[dict keys $corners]
    dict for {corner tag} $corners {
        foreach file [corner_libraries $tag] {
            read_liberty -corner $corner $file
        }
    }
}

# Open a stage's database timed at the slow and fast corners
# The SDC is read with the tree marked as built, so that the port budgets
# count from the registers' mean clock arrival.
proc load_stage_corners {name {tree_built 1}} {
    global build
    read_physical
    read_corners {ss SS ff FF}
    read_db $build/$name.odb
    set ::clock_tree_built $tree_built
    read_constraints
    set_parasitics_and_cells
}

# Worst setup and hold slack and setup TNS at each corner, in ps
proc corner_figures {} {
    set figures {}
    foreach corner {ss ff} {
        dict set figures setup_$corner [worst_slack -max -corner $corner]
        dict set figures hold_$corner [worst_slack -min -corner $corner]
        dict set figures tns_$corner [total_negative_slack -max -corner $corner]
    }
    return $figures
}

# Print a line of figures under the stage's name and keep it in the reports
proc report_figures {stage figures} {
    global build
    set text [format "setup %.1f ps (ff %.1f), tns %.1f ps, hold ss %.1f ps, hold ff %.1f ps" \
        [dict get $figures setup_ss] [dict get $figures setup_ff] [dict get $figures tns_ss] \
        [dict get $figures hold_ss] [dict get $figures hold_ff]]
    puts "$stage: $text"
    set summary [open $build/reports/${stage}_summary.txt w]
    puts $summary $text
    close $summary
}

# Standard-cell count and area, taps, fill and blocks left out
proc cell_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    list $cells $area
}

# Whether a clock pin belongs to a register, not to a macro or a clock gate
proc is_register_clock {pin} {
    set cell [$pin instance]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        return 0
    }
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $out]} {
            return 0
        }
    }
    return 1
}

# Early and late arrival of a clock's rising edge at a pin, in ps
# Gives "- -" where the edge does not reach the pin.
proc rise_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {- -}
    }
    list $early $late
}

# Write every register clock pin's arrival for the clock report
# One line per pin and corner: clock, corner, pin, early and late arrival of
# the active edge in ps. Macros and clock gates are left out.
proc write_clock_arrivals {file} {
    set out [open $file w]
    puts $out "# clock corner pin early_ps late_ps"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach pin [all_registers -clock $name -clock_pins] {
            if {![is_register_clock $pin]} {
                continue
            }
            foreach corner {ss ff} {
                lassign [rise_arrival $pin $corner $name] early late
                puts $out [format "%s %s %s %s %s" $name $corner [get_full_name $pin] $early $late]
            }
        }
    }
    close $out
    foreach corner {ss ff} {
        report_clock_skew -corner $corner > $file.skew_$corner
    }
}
