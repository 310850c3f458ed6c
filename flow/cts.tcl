# Clock tree stage

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl
load_stage_corners 3_3_placed 0
set_level_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [cell_figures] cells_before area_before

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. They are hung on the register tree after it is built.
set sram_nets {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm clk]
    dict set sram_nets [$inst getName] [$iterm getNet]
    $iterm disconnect
}
puts "cts: [dict size $sram_nets] SRAM clock pins taken off the tree"

# Build the tree
# At the top a branch can run from the hub through the neck to the stream
# writer, so buffers are placed along long branches to keep their slew.
set cts_options [list -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew]
if {[info exists cts_buffer_distance]} {
    lappend cts_options -distance_between_buffers $cts_buffer_distance
}
clock_tree_synthesis {*}$cts_options
set ::clock_tree_built 1

# Nets of the tree below a net, through the tree's buffers alone
proc buffered_nets {root} {
    set found [list $root]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found $out
            }
        }
    }
    return $found
}

# Whether a net is a clock gate's output
proc gated_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Mean arrival of core_clk at some pins, midway between early and late, at SS
proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        lassign [rise_arrival $pin ss core_clk] early late
        if {$early ne "-"} {
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    expr {$sum / $count}
}

# Distance in um from a point to the nearest pin of a net
proc net_distance {net x y} {
    global dbu
    set best 1e9
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found px py
        if {$found} {
            set best [expr {min($best, (abs($px - $x) + abs($py - $y)) / double($dbu))}]
        }
    }
    return $best
}

# Hang each SRAM on an early tap of the register tree
# Each SRAM gets a clock buffer of its own beside its clock pin, since the
# pin loads as much as 50 flops and would slow any tree net that it joined,
# and the flops on that net with it. The buffer's input goes to the tree net
# that brings the SRAM's clock closest to sram_tap_lead ahead of the flops
# that launch its inputs. The candidates are the buffered nets of the SRAM's
# own tree whose driver switches in the right window, and the nearest few
# are timed. An SRAM on a gated clock keeps the gate's output, which is the
# earliest point of its branch.
estimate_parasitics -placement
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set tap_report {}
set index 0
dict for {name original} $sram_nets {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm clk]
    if {[gated_net $original]} {
        $clock_pin connect $original
        lappend tap_report [list $name [$original getName] 0 0 "gated clock"]
        continue
    }
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set flops {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
        if {[string match SDF* [get_property $cell ref_name]]} {
            lappend flops $cell
        }
    }
    set flop_arrival [mean_arrival [lmap cell $flops {get_pins -of_objects $cell -filter "name == CLK"}]]
    if {$flop_arrival eq ""} {
        $clock_pin connect $original
        lappend tap_report [list $name [$original getName] 0 0 "no launch flops"]
        continue
    }
    set wanted [expr {$flop_arrival - $sram_tap_lead}]

    # Place the SRAM's buffer in the pin channel, west of the clock pin
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set sram_net [odb::dbNet_create $block sram_clock_$index]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $clock_pin connect $sram_net
    $buffer setLocation [expr {$pin_x - round(2.0 * $dbu) - [$buffer_master getWidth]}] \
        [expr {$pin_y - $pin_y % $row_pitch}]
    $buffer setPlacementStatus PLACED
    set buffer_input [$buffer findITerm A]
    incr index

    # Take the tree's nets whose driver switches from 80 to 5 ps before the
    # wanted arrival, the buffer's own delay being about 25 ps, nearest first
    set ranked {}
    foreach net [lrange [buffered_nets $original] 1 end] {
        if {[string match sram_clock_* [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_arrival [mean_arrival [get_pins [[$driver getInst] getName]/Y]]
        if {$driver_arrival > $wanted - 5.0 || $driver_arrival < $wanted - 80.0} {
            continue
        }
        lappend ranked [list [net_distance $net $pin_x $pin_y] $net]
    }
    set ranked [lsort -real -index 0 $ranked]
    if {![llength $ranked]} {
        lappend ranked [list 0 $original]
    }

    # Time the nearest few and keep the one closest to the lead
    # A lead short of the aim costs hold buffers on every SRAM input, and one
    # beyond it only setup slack into the SRAM, so a shortfall counts double.
    set best ""
    foreach candidate [lrange $ranked 0 [expr {$sram_tap_tries - 1}]] {
        set net [lindex $candidate 1]
        $buffer_input connect $net
        estimate_parasitics -placement
        set lead [expr {$flop_arrival - [mean_arrival [get_pins $name/clk]]}]
        $buffer_input disconnect
        set miss [expr {$lead < $sram_tap_lead ? 2.0 * ($sram_tap_lead - $lead) : $lead - $sram_tap_lead}]
        if {$best eq "" || $miss < [lindex $best 2]} {
            set best [list $net $lead $miss]
        }
    }
    lassign $best tap lead
    $buffer_input connect $tap
    set_dont_touch [get_cells [$buffer getName]]
    lappend tap_report [list $name [$tap getName] $lead [llength $flops] "own buffer"]
}
global_connect
foreach row $tap_report {
    lassign $row name net lead flops kind
    puts [format "cts: %s on %s (%s), %.1f ps ahead of its %d launch flops" $name $net $kind $lead $flops]
}

# Read the constraints again on the built tree
read_constraints
estimate_parasitics -placement
report_figures cts_tree [corner_figures]
report_clock_skew > $build/reports/4_cts_skew_before_repair.rpt

# Count the hold misses by kind of endpoint, before repair
proc hold_misses {file margin} {
    report_checks -path_delay min -group_path_count 100000 -format end -slack_max $margin > $file
    set counts {sram 0 scan 0 data 0}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {![regexp {^(\S+/\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $line -> pin]} {
            continue
        }
        if {[string match *u_macro/* $pin]} {
            dict incr counts sram
        } elseif {[string match */SI $pin]} {
            dict incr counts scan
        } else {
            dict incr counts data
        }
    }
    close $in
    return $counts
}
set misses [hold_misses $build/reports/4_cts_hold_misses.rpt $hold_margin]
puts "cts: hold misses before repair: [dict get $misses sram] SRAM inputs, [dict get $misses scan] scan inputs, [dict get $misses data] data inputs"

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
lassign [cell_figures] cells_setup area_setup
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
lassign [cell_figures] cells_hold area_hold
detailed_placement
check_placement

# Report the tree and the repair
estimate_parasitics -placement
report_figures cts [corner_figures]
set hold_cells [expr {$cells_hold - $cells_setup}]
set hold_area [expr {$area_hold - $area_setup}]
puts [format "cts: hold repair added %d cells, %.1f um2, %.2f%% of the cell area" \
    $hold_cells $hold_area [expr {100.0 * $hold_area / $area_hold}]]
set hold_file [open $build/reports/4_cts_hold_cells.txt w]
puts $hold_file [format "hold_cells %d\nhold_area_um2 %.2f\ncell_area_um2 %.2f" $hold_cells $hold_area $area_hold]
dict for {kind count} $misses {
    puts $hold_file "hold_misses_$kind $count"
}
foreach row $tap_report {
    puts $hold_file "sram_tap $row"
}
close $hold_file
write_clock_arrivals $build/reports/4_cts_clock_arrivals.txt
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
    > $build/reports/4_cts_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
    > $build/reports/4_cts_hold_ff.rpt
report_checks -path_delay min -corner ss -group_path_count 10 -format full_clock_expanded \
    > $build/reports/4_cts_hold_ss.rpt

save_stage 4_cts
