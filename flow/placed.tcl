# Repair and legalization stage

source [file dirname [info script]]/common.tcl
load_stage 3_2_stitch
set_level_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drop the partial blockages
# They only steer global placement, and the placement check counts the taps
# under them as misplaced.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Put a buffer on every port
# Sign-off wants each switching port to meet a buffer before any logic, and
# repair alone left high-fanout controls such as se_valid on bare logic.
buffer_ports

# Keep the port buffers out of repair where a level's settings ask
# Setup repair can take a port's buffer out to save its delay, which leaves
# the port on bare logic where sign-off wants a buffer. Clock ports are left
# to the tree builder.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
    set kept 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match "*_clk" [$bterm getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match "BUF*" [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
                incr kept
            }
        }
    }
    puts "placed: $kept port buffers kept out of repair"
}

# Repair slew, capacitance and fanout, the scan enable's tree among them
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup with ideal clocks
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# Seed spare cells in the free sites
# A grade carries spares from its first build, with the mix, pitches and
# regions of its own settings. The steppings' databases seed them at C.
if {[info exists grade_spare_mix]} {
    source $flow_dir/settings/spares.tcl
    source $flow_dir/spares.tcl
    set spare_mix $grade_spare_mix
    set spare_pitch [dict create $level $grade_spare_pitch]
    set spare_regions $grade_spare_regions
    set spare_region_mix $grade_spare_region_mix
    set spare_report $build/reports/spares.txt
    add_spares
    check_placement
}

# Report the placed figures
estimate_parasitics -placement
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set figures [format "wns %.1f ps, tns %.1f ps, cells %d, slvt %.1f%%, cell area %.1f um2, utilization %.1f%%" \
    $wns $tns $cells [expr {100.0 * $slvt / max($cells, 1)}] $cell_area [expr {100.0 * $cell_area / $row_area}]]
puts "placed: $figures"
set summary [open $build/reports/placed_summary.txt w]
puts $summary $figures
close $summary

# Keep the worst paths for the RTL owners
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $build/reports/placed_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $build/reports/placed_endpoints.rpt

save_stage 3_3_placed 1
