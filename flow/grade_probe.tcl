# Time a routed 800 MHz database at a grade's constraints
#
# Reads LEVEL's routed database and its extracted parasitics from
# LEVEL_BUILD, at the slow corner only, with the level's constraints at
# CORE_PERIOD_PS and EXTRA_SDC_FILE after them, as the flow reads them. It
# writes the worst setup slack of each group of endpoints that the grade's
# plan names, and of the whole level, to PROBE_OUT. It builds nothing: the
# figures say how far each path of the 800 MHz layout is from the grade's
# period before any repair.

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl

read_physical
read_corners {ss SS}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints
set_parasitics_and_cells
read_spef -corner ss $build/6_final.spef

# Endpoint groups of each level, by register name
set groups {
    row_encoder {
        "range register of the regular-bin loop" {u_back.u_coder.range*}
        "regular-bin loop (coder)" {u_back.u_coder.* u_back.u_low.*}
        "context file" {u_back.u_ctx_file.*}
        "binarizer" {u_binarizer.*}
        "syntax-element FIFO" {u_se_fifo.*}
        "byte packer and row control" {u_back.u_packer.* u_back.u_row_ctrl.* u_back.u_buffer.*}
    }
    stream_writer {
        "line-address arithmetic (planners)" {g_lane*.u_planner.*}
        "staging" {g_lane*.u_staging.*}
        "AXI port" {u_axi_port.*}
        "completion" {u_completion.*}
        "entry points" {u_entry_points.*}
    }
    cabac_array {
        "register block (read multiplexer and counters)" {u_cfg_regs.*}
        "ring node and crossing" {u_ring_node.* u_ring_crossing.*}
        "distributor and substream routes" {u_se_distributor.* *u_bs_word.*}
        "scoreboard and queues" {u_dep_scoreboard.* u_row_queue.* u_status_queue.*}
        "snapshot path" {*u_snapshot_store.* *u_to_encoder.* *u_from_encoder.* u_handoff_monitor.*}
    }
}

# Worst setup slack to the data pins of the registers whose names match
proc group_slack {patterns} {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet -hierarchical $pattern] {
            foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                lappend pins $pin
            }
        }
    }
    if {![llength $pins]} {
        return "none"
    }
    set worst ""
    foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return "unconstrained"
    }
    # Write the group's worst path in full, for the plan
    if {[info exists ::env(PROBE_PATHS)]} {
        set text [with_output_to_variable report [list report_checks -path_delay max -to $pins \
            -group_path_count 1 -fields {fanout cap slew} -digits 1]]
        set paths [open $::env(PROBE_PATHS) a]
        puts $paths $report
        close $paths
    }
    return [format "%.1f" $worst]
}

if {[info exists ::env(PROBE_PATHS)]} {
    close [open $::env(PROBE_PATHS) w]
}
set out [open $::env(PROBE_OUT) w]
puts $out "# level period_ps group worst_setup_slack_ps"
set period $::env(CORE_PERIOD_PS)
puts $out [format "%s %s %s %.1f" $level $period "\"whole level\"" [worst_slack -max]]
foreach {name patterns} [dict get $groups $level] {
    puts $out [format "%s %s \"%s\" %s" $level $period $name [group_slack $patterns]]
}
# Ports: worst slack from inputs and to outputs
puts $out [format "%s %s \"%s\" %s" $level $period "from input ports" \
    [format "%.1f" [lindex [lsort -real [lmap path [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 1] {get_property $path slack}]] 0]]]
puts $out [format "%s %s \"%s\" %s" $level $period "to output ports" \
    [format "%.1f" [lindex [lsort -real [lmap path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1] {get_property $path slack}]] 0]]]
close $out
puts "grade_probe: wrote $::env(PROBE_OUT)"
