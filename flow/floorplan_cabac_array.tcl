# Array top outline, partitions, SRAMs and pins

# Find the partitions and SRAMs
set encoders [macros_of row_encoder]
set writer [lindex [macros_of stream_writer] 0]
set snapshots [macros_of fakeram7_64x28]
if {[llength $encoders] != 4 || $writer eq ""} {
    error "floorplan: the top needs four row encoders and a stream writer"
}
lassign [master_size [[lindex $encoders 0] getMaster]] encoder_width encoder_height
lassign [master_size [$writer getMaster]] writer_width writer_height

# Size the die
# The die is the bounding box of an L, and the reconstruction buffer takes
# its north-east quarter. The west arm holds the four row encoders around a
# vertical spine, two north and two south of a horizontal spine, which runs
# on east above the stream writer. The north arm (encoders 0 and 1) is the
# widest part of the die's north half, so it sets the half width. The stream
# writer sits in the south-east against the east and south edges, and the
# south pair is moved east to keep the channel to it narrow, which widens the
# vertical spine south of the hub. Partitions go on a grid that keeps their
# pins on the top's tracks and their rows in step: 1.728 um in x and 4.32 um
# in y.
set grid_x 1.728
set grid_y 4.32
set west_x [snap_up $edge_channel $grid_x]
set spine_x [expr {$west_x + $encoder_width}]
set east_encoder_x [snap_up [expr {$spine_x + $vertical_spine}] $grid_x]
set half_width [snap_up [expr {$east_encoder_x + $encoder_width + $keepout_channel}] $grid_x]
set south_width [expr {$east_encoder_x + $encoder_width + $channel + $writer_width + $edge_channel}]
set die_width [expr {max(2 * $half_width, [snap_up $south_width $grid_x])}]
set writer_x [snap_down [expr {$die_width - $edge_channel - $writer_width}] $grid_x]
set south_east_x [snap_down [expr {$writer_x - $channel - $encoder_width}] $grid_x]
set south_y [snap_up $edge_channel $grid_y]
set spine_y [expr {$south_y + $encoder_height}]
set north_y [snap_up [expr {$spine_y + $horizontal_spine}] $grid_y]
set die_height [snap_up [expr {$north_y + $encoder_height + $edge_channel}] $grid_y]
set writer_y $south_y
if {$writer_y + $writer_height > $die_height / 2} {
    error "floorplan: the stream writer reaches into the north-east quarter"
}
puts [format "floorplan: array die %.3f x %.3f um, %.0f um2 bounding box, L %.0f um2" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {0.75 * $die_width * $die_height}]]
puts [format "floorplan: vertical spine %.3f um north of the hub, %.3f um south of it" \
    [expr {$east_encoder_x - $spine_x}] [expr {$south_east_x - $spine_x}]]

set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_level_tracks

# Place the row encoders
# Encoder 0 is drawn at R0 with its ports on the east edge at the south end,
# so the other three mirror it to face the spines' crossing.
set places [list \
    [list $west_x $north_y R0] \
    [list $east_encoder_x $north_y MY] \
    [list $south_east_x $south_y R180] \
    [list $west_x $south_y MX]]
foreach inst $encoders place $places {
    lassign $place x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at $x $y $orient"
}

# Place the stream writer against the east and south edges
place_macro -macro_name [$writer getName] -location [list $writer_x $writer_y] -orientation R0 -exact
$writer setPlacementStatus FIRM
puts "floorplan: [$writer getName] at $writer_x $writer_y R0"

# Place the snapshot SRAMs in the horizontal spine, two on each side of the hub
# Encoders 0 and 3 write the west pair, 1 and 2 the east pair. Each SRAM has
# its pin channel on its west side.
lassign [master_size [[lindex $snapshots 0] getMaster]] sram_width sram_height
set hub_west $spine_x
set hub_east $east_encoder_x
set spine_middle [expr {($spine_y + $north_y) / 2}]
set sram_sides [list \
    [list [expr {$hub_west - $sram_width - 3.0}] [expr {$spine_middle + 1.5}]] \
    [list [expr {$hub_east + 6.0}] [expr {$spine_middle + 1.5}]] \
    [list [expr {$hub_east + 6.0}] [expr {$spine_middle - 1.5 - $sram_height}]] \
    [list [expr {$hub_west - $sram_width - 3.0}] [expr {$spine_middle - 1.5 - $sram_height}]]]
foreach inst $snapshots side $sram_sides {
    lassign $side x y
    set location [list [snap_up $x 0.432] [snap_down $y 0.048]]
    place_macro -macro_name [$inst getName] -location $location -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at $location"
}

# Keep the north-east quarter free
# No rows, no placement and a routing obstruction on every layer, M1 to M9.
set keepout [list [expr {$die_width / 2}] [expr {$die_height / 2}] $die_width $die_height]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    create_obstruction -region $keepout -layer $layer
}
# Rows stop two rows short of it, so that no rail ends inside the obstruction.
set dbu [$block getDbUnitsPerMicron]
set keepout_x [expr {round(([lindex $keepout 0] - 2 * $row_height) * $dbu)}]
set keepout_y [expr {round(([lindex $keepout 1] - 2 * $row_height) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
        continue
    }
    set site [$row getSite]
    set sites [expr {($keepout_x - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
    }
}

# Place the ports by interface
# West: the syntax-element stream on the horizontal spine, the core clock and
# resets beside it. North: the ring at the vertical spine's north end, with
# its clock and reset. East: the memory write port beside the stream writer.
# South: entry points beside the stream writer, row-start commands and scan
# at the vertical spine's south end.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}
set spine_low [expr {$spine_y + 1.0}]
set spine_high [expr {$north_y - 1.0}]
set_io_pin_constraint -pin_names [get_ports {se_* core_clk core_rst_n noc_rst_n}] \
    -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names [get_ports {ring_* }] \
    -region top:[expr {$spine_x - 10.0}]-[expr {$east_encoder_x + 10.0}]
set_io_pin_constraint -pin_names [get_ports m_axi_*] \
    -region right:[expr {$writer_y + 2.0}]-[expr {$writer_y + $writer_height - 2.0}]
set_io_pin_constraint -pin_names [get_ports ep_*] \
    -region bottom:[expr {$writer_x + 0.6 * $writer_width}]-[expr {$die_width - 3.0}]
set_io_pin_constraint -pin_names [get_ports {seq_* scan_* test_mode}] \
    -region bottom:[expr {$spine_x - 10.0}]-[expr {$south_east_x + 10.0}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0
