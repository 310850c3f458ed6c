# Power grid stage

source [file dirname [info script]]/common.tcl
load_stage 2_1_floorplan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level ne "cabac_array"} {
    # Partition grid: rails on M1 and M2, straps on M5 and M6, pins on M6
    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
} else {
    # Top grid: rails and M5/M6 straps for the top's own cells, M7 to reach the
    # partitions' M6 pins, and power-only straps on M8 and M9
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch -offset 1.0
    # M8 and M9 carry only power, at half the M7 pitch, because lateral spread
    # on them from the bumps 50 um apart set most of the top's drop.
    add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing $upper_strap_spacing \
        -pitch $upper_strap_pitch -offset 2.0
    add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing $upper_strap_spacing \
        -pitch $upper_strap_pitch -offset 2.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # Space the M6 to M7 and M8 to M9 vias as the rule deck wants, which the
    # default via arrays break (V6 and V8 spacing).
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # Partitions: M7 straps over each block join its M6 pins to M8
    define_pdn_grid -name partition -voltage_domains CORE -macro \
        -cells {row_encoder stream_writer} -halo {0.5 0.5 0.5 0.5}
    add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch -offset 1.0
    add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid partition -layers {M7 M8}
}

# SRAMs: their M4 supply pins meet the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Move SRAM supply vias away from signal pin tips
# The SRAMs have no layout, so in the GDS an M4-M5 via on a supply pin has no
# pin metal around it. Where a strap crosses the macro edge, its M4 enclosure
# comes 37 nm from the end of the route on a signal pin, and the rule deck
# wants 40 nm between line ends (M4.S.2). Such a via moves to the far side
# of its strap, and is only dropped when that is still too close.
set line_end_space [ord::microns_to_dbu 0.040]
set block [ord::get_db_block]

proc layer_box {shapes layer} {
    foreach shape $shapes {
        if {[[$shape getTechLayer] getName] eq $layer} {
            set rect [$shape getBox]
            return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return {}
}

proc pin_gap {pin enclosure} {
    lassign $pin px0 py0 px1 py1
    lassign $enclosure ex0 ey0 ex1 ey1
    if {$py1 <= $ey0 || $ey1 <= $py0} {
        return {}
    }
    if {$px1 <= $ex0} {
        return [list [expr {$ex0 - $px1}] 1]
    }
    if {$ex1 <= $px0} {
        return [list [expr {$px0 - $ex1}] -1]
    }
    return {}
}

# Collect the macros' signal pins on M4
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] eq "M4"} {
                    set rect [$iterm getBBox]
                    lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
    }
    set bbox [$inst getBBox]
    lappend macros [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] $pins]
}

# Check every M4-M5 supply via near a macro edge
set moved 0
set dropped 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set straps {}
        set vias {}
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[[$box getTechLayer] getName] eq "M5"} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            } elseif {[$box getTechVia] ne "NULL" && [[[$box getTechVia] getBottomLayer] getName] eq "M4"} {
                lappend vias $box
            }
        }
        foreach box $vias {
            lassign [$box getViaXY] x y
            set shapes [$box getViaBoxes]
            set enclosure [layer_box $shapes M4]
            set top [layer_box $shapes M5]
            set worst {}
            foreach macro $macros {
                lassign $macro mx0 my0 mx1 my1 pins
                if {$y < $my0 || $y > $my1 || ($x - $mx0 > 200 && $mx1 - $x > 200)} {
                    continue
                }
                foreach pin $pins {
                    set gap [pin_gap $pin $enclosure]
                    if {$gap ne {} && [lindex $gap 0] < $line_end_space} {
                        set worst $gap
                    }
                }
            }
            if {$worst eq {}} {
                continue
            }
            lassign $worst gap side
            set shift 0
            foreach strap $straps {
                lassign $strap sx0 sy0 sx1 sy1
                if {$sx0 <= $x && $x <= $sx1 && $sy0 <= $y && $y <= $sy1} {
                    set shift [expr {$side > 0 ? $sx1 - [lindex $top 2] : $sx0 - [lindex $top 0]}]
                }
            }
            set type [$box getWireShapeType]
            set via [$box getTechVia]
            odb::dbSBox_destroy $box
            if {$gap + abs($shift) >= $line_end_space} {
                odb::dbSBox_create $swire $via [expr {$x + $shift}] $y $type
                incr moved
            } else {
                incr dropped
            }
        }
    }
}
puts "pdn: $moved SRAM supply vias moved off signal pin tips, $dropped dropped"

# Remove slivers of M8 and M9 at the core edges
# pdngen cuts the strap pattern at the core edges, and where an edge cuts
# through a strap it leaves a strip of 0.1 or 0.2 um, 60 nm from its
# neighbour of the other net, which breaks M8 spacing (M8.S.5). The full
# straps beside them carry the current, so the strips go, with the vias
# that land on them.
if {$level eq "cabac_array"} {
    set sliver [ord::microns_to_dbu 1.0]
    set removed 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            set thin {}
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}
                    && min([$box getDX], [$box getDY]) < $sliver} {
                    lappend thin [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                lassign [$box getViaXY] x y
                foreach rect $thin {
                    lassign $rect layer x0 y0 x1 y1
                    if {$layer in $layers && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                        odb::dbSBox_destroy $box
                        break
                    }
                }
            }
        }
    }
    puts "pdn: $removed M8 and M9 slivers removed"
}

# Check the grid reaches every supply pin
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_2_pdn
