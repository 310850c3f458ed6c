# Spare cell clusters

namespace eval spares {
    variable bins
    variable bin_size
}

# File a box in the region index
proc spares::index_add {key x0 y0 x1 y1} {
    variable bins
    variable bin_size
    for {set i [expr {$x0 / $bin_size}]} {$i <= ($x1 - 1) / $bin_size} {incr i} {
        for {set j [expr {$y0 / $bin_size}]} {$j <= ($y1 - 1) / $bin_size} {incr j} {
            lappend bins($i,$j) [list $key $x0 $y0 $x1 $y1]
        }
    }
}

# Find the distinct objects that intersect a box
# Every instance's box is filed under the bins it covers, and a query
# collects the boxes of the bins under the query box into a set, as the
# region queries of "ClipGraphExtract" (Implementation Details) do with an
# R-tree.
proc spares::query {x0 y0 x1 y1} {
    variable bins
    variable bin_size
    set found [dict create]
    for {set i [expr {max(0, $x0 / $bin_size)}]} {$i <= ($x1 - 1) / $bin_size} {incr i} {
        for {set j [expr {max(0, $y0 / $bin_size)}]} {$j <= ($y1 - 1) / $bin_size} {incr j} {
            if {![info exists bins($i,$j)]} {
                continue
            }
            foreach entry $bins($i,$j) {
                lassign $entry key bx0 by0 bx1 by1
                if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
                    dict set found $key [list $bx0 $by0 $bx1 $by1]
                }
            }
        }
    }
    return $found
}

# Pack a cluster's cells into the free sites of a window
# Returns one {x y orient} for each cell, or nothing when a cell does not fit.
# The widest cells go first, each as close to the window's centre as a free
# run of sites allows.
proc spares::pack {widths cx cy half_width half_rows} {
    variable rows
    variable row_base
    variable row_height
    variable row_count
    set row_middle [expr {($cy - $row_base) / $row_height}]
    set first_row [expr {max(0, $row_middle - $half_rows)}]
    set last_row [expr {min($row_count - 1, $row_middle + $half_rows)}]
    set x0 [expr {$cx - $half_width}]
    set x1 [expr {$cx + $half_width}]
    set y0 [expr {$row_base + $first_row * $row_height}]
    set y1 [expr {$row_base + ($last_row + 1) * $row_height}]
    if {$y0 >= $y1} {
        return {}
    }
    set blocked [query $x0 $y0 $x1 $y1]

    # Collect the free runs of each row in the window
    set runs {}
    for {set row $first_row} {$row <= $last_row} {incr row} {
        if {![info exists rows($row)]} {
            continue
        }
        set row_y0 [expr {$row_base + $row * $row_height}]
        set row_y1 [expr {$row_y0 + $row_height}]
        set taken {}
        dict for {key box} $blocked {
            lassign $box bx0 by0 bx1 by1
            if {$by0 < $row_y1 && $by1 > $row_y0} {
                lappend taken [list $bx0 $bx1]
            }
        }
        set taken [lsort -integer -index 0 $taken]
        foreach segment $rows($row) {
            lassign $segment sx0 sx1 site orient
            set lo [expr {max($sx0, $x0)}]
            set lo [expr {$sx0 + (($lo - $sx0 + $site - 1) / $site) * $site}]
            set hi [expr {min($sx1, $x1)}]
            set hi [expr {$sx0 + (($hi - $sx0) / $site) * $site}]
            set start $lo
            foreach span [concat $taken [list [list $hi $hi]]] {
                lassign $span tx0 tx1
                set end [expr {min($hi, $sx0 + (($tx0 - $sx0) / $site) * $site)}]
                if {$end > $start} {
                    lappend runs [list $start $end $row_y0 $orient $sx0 $site]
                }
                if {$tx1 > $start} {
                    set start [expr {$sx0 + (($tx1 - $sx0 + $site - 1) / $site) * $site}]
                }
            }
        }
    }

    # Place the cells, widest first
    set order [lsort -integer -decreasing -indices $widths]
    set places [lrepeat [llength $widths] {}]
    foreach index $order {
        set width [lindex $widths $index]
        set best {}
        set best_cost {}
        set run_index 0
        foreach run $runs {
            lassign $run lo hi y orient sx0 site
            if {$hi - $lo >= $width} {
                set x [expr {$sx0 + round(double($cx - $width / 2 - $sx0) / $site) * $site}]
                set x [expr {min(max($x, $lo), $hi - $width)}]
                set cost [expr {abs($x + $width / 2 - $cx) + abs($y + $row_height / 2 - $cy)}]
                if {$best_cost eq {} || $cost < $best_cost} {
                    set best_cost $cost
                    set best [list $run_index $x]
                }
            }
            incr run_index
        }
        if {$best eq {}} {
            return {}
        }
        lassign $best run_index x
        lassign [lindex $runs $run_index] lo hi y orient sx0 site
        lset places $index [list $x $y $orient]
        set split {}
        if {$x > $lo} {
            lappend split [list $lo $x $y $orient $sx0 $site]
        }
        if {$hi > $x + $width} {
            lappend split [list [expr {$x + $width}] $hi $y $orient $sx0 $site]
        }
        set runs [lreplace $runs $run_index $run_index {*}$split]
    }
    return $places
}

# Inputs of a master, supply pins aside
proc spares::inputs {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Convert a point to microns
proc spares::microns {point dbu} {
    lmap value $point {expr {double($value) / $dbu}}
}

# Place one cluster at the nearest spot with room, tie it and freeze it
# Returns the distance moved from the given point, or nothing when no spot
# within the moves holds the cluster.
proc spares::place_cluster {gx gy} {
    variable block
    variable masters
    variable kinds
    variable widths
    variable windows
    variable moves
    variable fanout
    variable counts
    variable centres
    variable clusters

    # Find the nearest spot with room for the whole cluster
    set places {}
    foreach move $moves {
        lassign $move distance dx dy
        foreach window $windows {
            set places [pack $widths [expr {$gx + $dx}] [expr {$gy + $dy}] {*}$window]
            if {$places ne {}} {
                break
            }
        }
        if {$places ne {}} {
            break
        }
    }
    if {$places eq {}} {
        return {}
    }

    # Make the cells
    set cluster $clusters
    set numbers [dict create]
    set spare_insts {}
    set ties {}
    foreach master $masters kind $kinds place $places {
        lassign $place x y orient
        dict incr numbers $kind
        set name spare_${cluster}_$kind[expr {[dict get $numbers $kind] - 1}]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        index_add $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        lappend centres [$box xCenter] [$box yCenter]
        dict incr counts [$master getName]
        if {$kind eq "tie"} {
            lappend ties [list $inst [$box xCenter] [$box yCenter] 0]
        } else {
            lappend spare_insts $inst
        }
    }

    # Tie every input to the nearest tie cell with room
    set nets {}
    foreach inst $spare_insts {
        set box [$inst getBBox]
        foreach pin [inputs [$inst getMaster]] {
            set best {}
            set best_distance {}
            set tie_index 0
            foreach tie $ties {
                lassign $tie tie_inst tx ty load
                set gap [expr {abs($tx - [$box xCenter]) + abs($ty - [$box yCenter])}]
                if {$load < $fanout && ($best eq {} || $gap < $best_distance)} {
                    set best $tie_index
                    set best_distance $gap
                }
                incr tie_index
            }
            lassign [lindex $ties $best] tie_inst tx ty load
            set net_name spare_${cluster}_net$best
            if {$load == 0} {
                set net [odb::dbNet_create $block $net_name]
                foreach mterm [[$tie_inst getMaster] getMTerms] {
                    if {[$mterm getIoType] eq "OUTPUT"} {
                        [$tie_inst findITerm [$mterm getName]] connect $net
                    }
                }
                lappend nets $net
            }
            [$inst findITerm $pin] connect [$block findNet $net_name]
            lset ties $best 3 [expr {$load + 1}]
        }
    }

    # Keep the cluster from optimization
    # The flags go on after the connections, because odb refuses to connect
    # a pin of a dont_touch instance (ODB-0369). The sizer's set_dont_touch
    # sets the same flags. The spare flop stays free, because a dont_touch
    # flop stops the clock tree builder of a later stepping (ODB-0370).
    foreach inst $spare_insts {
        if {[[$inst getMaster] isSequential]} {
            continue
        }
        $inst setDoNotTouch 1
    }
    foreach tie $ties {
        [lindex $tie 0] setDoNotTouch 1
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
    incr clusters
    return $distance
}

# Find the standard cell farthest from every spare
# Returns the distance and the cell's centre. The spares are binned at the
# pitch, and each cell searches rings of bins until no nearer spare can lie
# outside them.
proc spares::farthest {cells bin rings} {
    variable centres
    array set spare_bins {}
    foreach {x y} $centres {
        lappend spare_bins([expr {$x / $bin}],[expr {$y / $bin}]) $x $y
    }
    set largest -1.0
    set farthest {}
    foreach {x y} $cells {
        set bx [expr {$x / $bin}]
        set by [expr {$y / $bin}]
        set nearest {}
        for {set ring 0} {$ring <= $rings} {incr ring} {
            for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
                for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
                    if {max(abs($i - $bx), abs($j - $by)) != $ring || ![info exists spare_bins($i,$j)]} {
                        continue
                    }
                    foreach {sx sy} $spare_bins($i,$j) {
                        set distance [expr {hypot($sx - $x, $sy - $y)}]
                        if {$nearest eq {} || $distance < $nearest} {
                            set nearest $distance
                        }
                    }
                }
            }
            if {$nearest ne {} && $nearest <= $ring * $bin} {
                break
            }
        }
        if {$nearest eq {}} {
            return {}
        }
        if {$nearest > $largest} {
            set largest $nearest
            set farthest [list $x $y]
        }
    }
    return [list $largest {*}$farthest]
}

# Take a cluster mix: its cells, then enough tie cells for their inputs
proc spares::use_mix {mix tie} {
    variable masters
    variable kinds
    variable widths
    variable counts
    variable fanout
    set db [ord::get_db]
    set masters {}
    set kinds {}
    set widths {}
    set input_count 0
    foreach {name count} $mix {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        if {![regexp {^(.*?)x[0-9]} $name -> kind]} {
            error "spares: no drive strength in $name"
        }
        if {![dict exists $counts $name]} {
            dict set counts $name 0
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend masters $master
            lappend kinds [string tolower $kind]
            lappend widths [$master getWidth]
            incr input_count [llength [inputs $master]]
        }
    }
    set tie_master [$db findMaster $tie]
    if {$tie_master eq "NULL"} {
        error "spares: no master $tie"
    }
    if {![dict exists $counts $tie]} {
        dict set counts $tie 0
    }
    set tie_count [expr {($input_count + $fanout - 1) / $fanout}]
    for {set copy 0} {$copy < $tie_count} {incr copy} {
        lappend masters $tie_master
        lappend kinds tie
        lappend widths [$tie_master getWidth]
    }
}

# Add spare cell clusters in the free sites of a placed level
proc add_spares {} {
    global level spare_pitch spare_mix spare_tie spare_tie_fanout spare_reach spare_windows \
        spare_patch_reach spare_patch_limit spare_report spare_regions spare_region_mix spare_region_least \
        spare_region_link
    set started [clock milliseconds]
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($spare_reach * $dbu)}]
    set pitch [expr {round([dict get $spare_pitch $level] * $dbu)}]
    set fill_pattern {^(FILLER|DECAP|TAPCELL)}
    set spares::block $block
    set spares::fanout $spare_tie_fanout
    set spares::counts [dict create]
    set spares::centres {}
    set spares::clusters 0

    # Check the masters of the mix
    spares::use_mix $spare_mix $spare_tie

    # Index the rows
    set spares::row_height {}
    set spares::row_base {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$spares::row_base eq {} || [$box yMin] < $spares::row_base} {
            set spares::row_base [$box yMin]
        }
        set spares::row_height [$box dy]
    }
    if {$spares::row_base eq {}} {
        error "spares: $level has no rows"
    }
    array unset spares::rows
    set spares::row_count 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set index [expr {([$box yMin] - $spares::row_base) / $spares::row_height}]
        lappend spares::rows($index) [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
        set spares::row_count [expr {max($spares::row_count, $index + 1)}]
    }

    # Index the instances and blockages
    # Halos and blockages count as taken sites.
    array unset spares::bins
    set spares::bin_size [expr {5 * $dbu}]
    set cells {}
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set x0 [expr {$x0 - [$halo xMin]}]
            set y0 [expr {$y0 - [$halo yMin]}]
            set x1 [expr {$x1 + [$halo xMax]}]
            set y1 [expr {$y1 + [$halo yMax]}]
        }
        spares::index_add [$inst getName] $x0 $y0 $x1 $y1
        set master [$inst getMaster]
        set type [$master getType]
        if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}
            || [regexp $fill_pattern [$master getName]]} {
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            error "spares: [$inst getName] is already in $level"
        }
        lappend cells [$box xCenter] [$box yCenter]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set cell_area [expr {$cell_area / $dbu / $dbu}]
    set blockage_count 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        spares::index_add blockage$blockage_count [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr blockage_count
    }
    if {[llength $cells] == 0} {
        error "spares: no standard cells in $level"
    }

    # Bin the standard cells' centres
    array set cell_bins {}
    foreach {x y} $cells {
        lappend cell_bins([expr {$x / $reach}],[expr {$y / $reach}]) $x $y
    }

    # Lay the cluster grid over the core
    # The grid spacing is the pitch or just under it, so that the points sit
    # evenly from edge to edge.
    set core [$block getCoreArea]
    set columns [expr {max(1, int(ceil(double([$core dx]) / $pitch)))}]
    set lines [expr {max(1, int(ceil(double([$core dy]) / $pitch)))}]
    set step_x [expr {double([$core dx]) / $columns}]
    set step_y [expr {double([$core dy]) / $lines}]

    # Count the standard cells in each point's own grid square
    array set own {}
    foreach {x y} $cells {
        set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $step_x)))}]
        set line [expr {min($lines - 1, max(0, int(($y - [$core yMin]) / $step_y)))}]
        incr own($column,$line)
    }

    # Order the moves of a cluster by distance
    # A move is half the first window, and every window is tried at each spot.
    set spares::windows {}
    foreach window $spare_windows {
        lassign $window window_width window_rows
        lappend spares::windows [list [expr {round($window_width * $dbu / 2)}] [expr {$window_rows / 2}]]
    }
    lassign [lindex $spares::windows 0] move_x half_rows
    set move_y [expr {max(1, $half_rows) * $spares::row_height}]
    set spares::moves {}
    set reach_x [expr {$reach / $move_x}]
    set reach_y [expr {$reach / $move_y}]
    for {set i -$reach_x} {$i <= $reach_x} {incr i} {
        for {set j -$reach_y} {$j <= $reach_y} {incr j} {
            set distance [expr {hypot($i * $move_x, $j * $move_y)}]
            if {$distance <= $reach} {
                lappend spares::moves [list $distance [expr {$i * $move_x}] [expr {$j * $move_y}]]
            }
        }
    }
    set spares::moves [lsort -real -index 0 $spares::moves]

    # Place a cluster at every grid point with cells of its own
    set skipped 0
    set empty 0
    set moved 0
    set unplaced 0
    for {set column 0} {$column < $columns} {incr column} {
        for {set line 0} {$line < $lines} {incr line} {
            set gx [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
            set gy [expr {round([$core yMin] + ($line + 0.5) * $step_y)}]

            # Skip a point with no standard cell in reach
            set near 0
            set bx [expr {$gx / $reach}]
            set by [expr {$gy / $reach}]
            foreach i [list [expr {$bx - 1}] $bx [expr {$bx + 1}]] {
                foreach j [list [expr {$by - 1}] $by [expr {$by + 1}]] {
                    if {$near || ![info exists cell_bins($i,$j)]} {
                        continue
                    }
                    foreach {x y} $cell_bins($i,$j) {
                        if {hypot($x - $gx, $y - $gy) <= $reach} {
                            set near 1
                            break
                        }
                    }
                }
            }
            if {!$near} {
                incr skipped
                continue
            }

            # Skip a point whose own square is empty
            # Its neighbours are nearer to every cell around it.
            if {![info exists own($column,$line)]} {
                incr empty
                continue
            }

            set distance [spares::place_cluster $gx $gy]
            if {$distance eq {}} {
                puts [format "spares: no room within %.1f um of the point at %.1f %.1f" \
                    $spare_reach {*}[spares::microns [list $gx $gy] $dbu]]
                incr unplaced
            } elseif {$distance > 0} {
                incr moved
            }
        }
    }
    set grid_clusters $spares::clusters

    # Place clusters over the regions where late fixes land
    # A region is the box of the cells whose names match its patterns, with a
    # grid of its own pitch over it. A point with none of those cells within
    # the pitch is left out, so that an L-shaped region gets no cluster in
    # its empty corner.
    set region_lines {}
    set region_points {}
    if {[llength $spare_regions] && [llength $spare_region_mix]} {
        spares::use_mix $spare_region_mix $spare_tie
    }
    foreach {region patterns region_pitch} $spare_regions {
        set step [expr {round($region_pitch * $dbu)}]
        set members {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set box [$inst getBBox]
                    lappend members [$box xCenter] [$box yCenter]
                    break
                }
            }
        }
        if {![llength $members]} {
            error "spares: no cell of region $region ($patterns) in $level"
        }
        set xs [lsort -integer [lmap {x y} $members {set x}]]
        set ys [lsort -integer [lmap {x y} $members {set y}]]
        set x0 [lindex $xs 0]
        set x1 [lindex $xs end]
        set y0 [lindex $ys 0]
        set y1 [lindex $ys end]
        set region_columns [expr {max(1, int(ceil(double($x1 - $x0) / $step)))}]
        set region_rows [expr {max(1, int(ceil(double($y1 - $y0) / $step)))}]
        set before $spares::clusters
        set region_empty 0
        set placed_points {}
        for {set column 0} {$column < $region_columns} {incr column} {
            for {set line 0} {$line < $region_rows} {incr line} {
                set gx [expr {round($x0 + ($column + 0.5) * double($x1 - $x0) / $region_columns)}]
                set gy [expr {round($y0 + ($line + 0.5) * double($y1 - $y0) / $region_rows)}]
                set near 0
                foreach {x y} $members {
                    if {hypot($x - $gx, $y - $gy) <= $step} {
                        set near 1
                        break
                    }
                }
                if {!$near} {
                    incr region_empty
                    continue
                }
                if {[spares::place_cluster $gx $gy] eq {}} {
                    puts [format "spares: no room near the point at %.1f %.1f of region %s" \
                        {*}[spares::microns [list $gx $gy] $dbu] $region]
                    incr unplaced
                } else {
                    lappend region_points [list $gx $gy]
                    lappend placed_points [list $gx $gy]
                }
            }
        }

        # Add clusters beside the region's points up to its least count
        set least 0
        if {[dict exists $spare_region_least $region]} {
            set least [dict get $spare_region_least $region]
        }
        set next 0
        while {[llength $placed_points] && $spares::clusters - $before < $least} {
            lassign [lindex $placed_points [expr {$next % [llength $placed_points]}]] gx gy
            if {[spares::place_cluster $gx $gy] eq {}} {
                puts [format "spares: no room near the point at %.1f %.1f of region %s" \
                    {*}[spares::microns [list $gx $gy] $dbu] $region]
                incr unplaced
                break
            }
            incr next
        }
        lappend region_lines [format "region %s: %d clusters at a %.1f um pitch over %.1f x %.1f um (%d cells), %d points without its cells" \
            $region [expr {$spares::clusters - $before}] $region_pitch [expr {($x1 - $x0) / double($dbu)}] \
            [expr {($y1 - $y0) / double($dbu)}] [expr {[llength $members] / 2}] $region_empty]
    }

    # Bridge groups of region clusters that lie too far apart for a chain
    # A chain from one region to another finds a spare buffer only where
    # their clusters lie within a buffer's stage of each other. While the
    # region clusters fall into groups farther apart than the link, clusters
    # go at even steps between the two nearest points of two groups.
    set bridges 0
    if {[llength $region_points] > 1 && $spare_region_link > 0} {
        set link [expr {round($spare_region_link * $dbu)}]
        set groups [lmap point $region_points {list $point}]
        while {[llength $groups] > 1} {
            # Find the nearest pair of points in different groups
            set best {}
            for {set first 0} {$first < [llength $groups]} {incr first} {
                for {set second [expr {$first + 1}]} {$second < [llength $groups]} {incr second} {
                    foreach a [lindex $groups $first] {
                        foreach b [lindex $groups $second] {
                            set gap [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
                            if {$best eq {} || $gap < [lindex $best 0]} {
                                set best [list $gap $first $second $a $b]
                            }
                        }
                    }
                }
            }
            lassign $best gap first second a b

            # Join the two groups, with clusters between them when needed
            set joined [concat [lindex $groups $first] [lindex $groups $second]]
            set steps [expr {int(ceil(double($gap) / $link))}]
            for {set step 1} {$step < $steps} {incr step} {
                set gx [expr {round([lindex $a 0] + $step * double([lindex $b 0] - [lindex $a 0]) / $steps)}]
                set gy [expr {round([lindex $a 1] + $step * double([lindex $b 1] - [lindex $a 1]) / $steps)}]
                if {[spares::place_cluster $gx $gy] eq {}} {
                    puts [format "spares: no room near the bridge point at %.1f %.1f" \
                        {*}[spares::microns [list $gx $gy] $dbu]]
                    incr unplaced
                } else {
                    incr bridges
                }
                lappend joined [list $gx $gy]
            }
            set groups [lreplace $groups $second $second]
            set groups [lreplace $groups $first $first $joined]
        }
        lappend region_lines [format "bridges: %d clusters between groups of region clusters over %.1f um apart" \
            $bridges $spare_region_link]
    }
    set region_clusters [expr {$spares::clusters - $grid_clusters}]
    spares::use_mix $spare_mix $spare_tie

    # Patch the holes
    # The cell farthest from every spare gets a cluster of its own, until all
    # are within the patch reach or the patches run out.
    set rings [expr {max($columns, $lines) + 1}]
    set patch_reach [expr {$spare_patch_reach * $dbu}]
    set farthest [spares::farthest $cells $pitch $rings]
    for {set patch 0} {$patch < $spare_patch_limit} {incr patch} {
        if {$farthest eq {} || [lindex $farthest 0] <= $patch_reach} {
            break
        }
        lassign $farthest distance x y
        if {[spares::place_cluster $x $y] eq {}} {
            puts [format "spares: no room to patch the hole at %.1f %.1f" {*}[spares::microns [list $x $y] $dbu]]
            break
        }
        set farthest [spares::farthest $cells $pitch $rings]
    }
    set patches [expr {$spares::clusters - $grid_clusters - $region_clusters}]

    # Measure the spare area
    set spare_area 0.0
    dict for {name count} $spares::counts {
        set master [$db findMaster $name]
        set spare_area [expr {$spare_area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }

    # Report the clusters
    set lines_out {}
    lappend lines_out [format "%s: %d clusters, %d on a %.1f x %.1f um grid (pitch %.1f um) and %d patches" \
        $level $spares::clusters $grid_clusters [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] \
        [dict get $spare_pitch $level] $patches]
    lappend lines_out [format "points: %d without cells in reach, %d more with an empty square, %d moved, %d without room" \
        $skipped $empty $moved $unplaced]
    lappend lines_out {*}$region_lines
    set by_type {}
    dict for {name count} $spares::counts {
        lappend by_type "$name $count"
    }
    lappend lines_out "cells: [join $by_type {, }]"
    lappend lines_out [format "area: %.1f um2 of spares, %.2f%% of %.1f um2 of standard cells" \
        $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
    set failed 1
    if {$farthest eq {}} {
        lappend lines_out "FAIL: no cluster placed"
    } else {
        lassign $farthest largest x y
        set largest [expr {$largest / $dbu}]
        set text [format "largest distance from a standard cell to a spare %.1f um (cell at %.1f %.1f), bound %.1f um" \
            $largest {*}[spares::microns [list $x $y] $dbu] $spare_reach]
        if {$largest > $spare_reach} {
            lappend lines_out "FAIL: $text"
        } else {
            lappend lines_out "reach: $text"
            set failed 0
        }
    }
    lappend lines_out [format "time: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
    set report [open $spare_report w]
    foreach text $lines_out {
        puts "spares: $text"
        puts $report $text
    }
    close $report
    if {$failed} {
        error "spares: the clusters miss the reach of $spare_reach um"
    }
}
