# Global-route demand over a region

source [file dirname [info script]]/common.tcl
read_physical
read_db $build/5_1_grt.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Take the region in microns, or the row encoder's middle box
# The middle box is the one that the floorplan gives a lower density, where
# the context file and the coder are placed, computed as the floorplan does.
if {[info exists ::env(PROBE_REGION)] && $::env(PROBE_REGION) ne ""} {
    lassign $::env(PROBE_REGION) x0 y0 x1 y1
} else {
    set core [$block getCoreArea]
    set sram_bottom [$core yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
        }
    }
    set core_x [expr {double([$core xMin]) / $dbu}]
    set core_y [expr {double([$core yMin]) / $dbu}]
    set core_width [expr {double([$core dx]) / $dbu}]
    set sram_bottom [expr {double($sram_bottom) / $dbu - $macro_halo}]
    set x0 [expr {$core_x + 0.25 * $core_width}]
    set x1 [expr {$core_x + 0.75 * $core_width}]
    set y0 [expr {$core_y + 0.3 * ($sram_bottom - $core_y)}]
    set y1 [expr {$core_y + 0.7 * ($sram_bottom - $core_y)}]
}
set region [odb::new_Rect [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
puts [format "congestion_probe: region %.2f %.2f %.2f %.2f um" $x0 $y0 $x1 $y1]

# Sum the guides inside the region by layer
# A guide is a gcell box on one layer. Its length along the layer's
# direction, clipped to the region, is the wire that global route put there.
set demand [dict create]
set guides 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {![$box overlaps $region]} {
            continue
        }
        set layer [$guide getLayer]
        set clipped_x [expr {min([$box xMax], [$region xMax]) - max([$box xMin], [$region xMin])}]
        set clipped_y [expr {min([$box yMax], [$region yMax]) - max([$box yMin], [$region yMin])}]
        if {$clipped_x <= 0 || $clipped_y <= 0} {
            continue
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set length [expr {double($clipped_x) / $dbu}]
        } else {
            set length [expr {double($clipped_y) / $dbu}]
        }
        dict incr guides_by_layer [$layer getName]
        dict set demand [$layer getName] [expr {[dict exists $demand [$layer getName]] ? [dict get $demand [$layer getName]] + $length : $length}]
        incr guides
    }
}
if {$guides == 0} {
    error "congestion_probe: no global-route guides in the region; is $build/5_1_grt.odb globally routed?"
}

# Compare with the tracks that cross the region
# The tracks are the block's own, which on M2 are fewer than the layer's
# pitch allows. Capacity is the tracks inside the region times its length,
# less the share that the flow's layer adjustment keeps back, so that 100%
# is what global route may fill.
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
puts "congestion_probe: layer tracks demand_um capacity_um usage_pct"
foreach name [lsort [dict keys $demand]] {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "congestion_probe: no tracks on $name"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set low [$region yMin]
        set high [$region yMax]
        set coordinates [$grid getGridY]
        set length $width
    } else {
        set low [$region xMin]
        set high [$region xMax]
        set coordinates [$grid getGridX]
        set length $height
    }
    set tracks 0
    foreach coordinate $coordinates {
        if {$coordinate >= $low && $coordinate <= $high} {
            incr tracks
        }
    }
    set capacity [expr {$tracks * $length * (1.0 - $route_adjustment)}]
    if {$capacity <= 0} {
        puts [format "congestion_probe: %s %d %.0f 0 -" $name $tracks [dict get $demand $name]]
        continue
    }
    puts [format "congestion_probe: %s %d %.0f %.0f %.1f" $name $tracks [dict get $demand $name] $capacity \
        [expr {100.0 * [dict get $demand $name] / $capacity}]]
}
