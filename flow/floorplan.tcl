# Floorplan stage

source [file dirname [info script]]/common.tcl

read_physical
read_timing
read_verilog $build/1_synth.v
link_design $level
read_constraints
set_parasitics_and_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Snap a length up or down to a grid
proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}
proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

# Size of a master in microns
proc master_size {master} {
    global dbu
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Instances of hardened blocks and SRAMs, by master name
proc macros_of {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Measure the scan netlist
# Count each plain flop at the size of the scan flop that will replace it.
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
        set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
        incr flop_count
    }
    lassign [master_size $master] width height
    set cell_area [expr {$cell_area + $width * $height}]
}
puts [format "floorplan: scan netlist %.1f um2 of standard cells, %d flops" $cell_area $flop_count]

# Make the routing tracks, once the outline exists
proc make_level_tracks {} {
    global platform
    source $platform/openRoad/make_tracks.tcl
}

# Place the outline, macros and pins of the level
set site_width 0.054
set row_height 0.27
source $flow_dir/floorplan_$level.tcl

# Place a grade's pins where the 800 MHz part has them
# PIN_REFERENCE names the 800 MHz part's build folder. Every signal pin of
# its floorplan gets the same layer and rectangle again. The pins are made
# in the database directly, because a pin that the pin placer centres on a
# point comes out one unit wider where the reference's rectangle has an odd
# width.
if {[info exists ::env(PIN_REFERENCE)] && $::env(PIN_REFERENCE) ne ""} {
    set reference $::env(PIN_REFERENCE)/$level/2_1_floorplan.def
    set text [read [set handle [open $reference]]]
    close $handle
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> reference_dbu
    if {$reference_dbu != $dbu} {
        error "floorplan: $reference has $reference_dbu units a micron, the database $dbu"
    }
    set tech [[ord::get_db] getTech]
    set pins_text [string range $text [string first "\nPINS " $text] [string first "END PINS" $text]]
    set placed 0
    foreach entry [lrange [split $pins_text ";"] 1 end] {
        if {![regexp {^\s*-\s+(\S+)\s.*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\).*PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
                $entry -> name layer x0 y0 x1 y1 x y orient]} {
            continue
        }
        set name [string map {\\ {}} $name]
        set bterm [$block findBTerm $name]
        set metal [$tech findLayer $layer]
        if {$orient ne "N" || $bterm eq "NULL" || $metal eq "NULL"} {
            error "floorplan: cannot place pin $name of $reference ($layer, $orient) in $level"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $metal [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $bpin setPlacementStatus PLACED
        incr placed
    }
    if {$placed != [llength [$block getBTerms]]} {
        error "floorplan: $placed pins placed from $reference, but $level has [llength [$block getBTerms]]"
    }
    puts "floorplan: $placed pins placed as in $reference"
}

# Place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
set_level_layers

# Report the rows left for standard cells
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "floorplan: rows %.1f um2, scan netlist at %.1f%%" $row_area [expr {100.0 * $cell_area / $row_area}]]

save_stage 2_1_floorplan 1
