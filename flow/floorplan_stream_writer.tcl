# Stream writer outline, macros and pins

# Lay out the block
# Drawn as placed in the south-east of the top, against its east and south
# edges: the five SRAMs stand in a row along the south edge, each with its pin
# channel on its west side, a strip of rows lies above them and the logic
# east of them. The memory write port leaves on the east edge, the entry
# points on the south edge east of the SRAMs, and the ports to the encoders
# and the top's registers face the horizontal spine on the north edge.

# Order the SRAMs: the four staging SRAMs, then the entry-point SRAM nearest the logic
set srams [concat [macros_of fakeram_256x128] [macros_of fakeram7_128x64]]

# Size the core
# The height is the SRAMs and the strip of rows above them. The width is
# what then gives the utilization over the rows that the SRAMs and their
# halos leave, but never less than the SRAM row and the logic east of it.
set sram_row 0.0
set blocked 0.0
set sram_height 0.0
foreach inst $srams {
    lassign [master_size [$inst getMaster]] width height
    set sram_row [expr {$sram_row + $macro_channel + $width}]
    set blocked [expr {$blocked + ($width + 2 * $macro_halo) * ($height + $macro_halo)}]
    set sram_height [expr {max($sram_height, $height)}]
}
set needed [expr {$cell_area / $utilization + $blocked}]
set core_height [snap_up [expr {$sram_height + $north_strip}] $row_height]
set core_width [snap_up [expr {$needed / $core_height}] $site_width]
if {$core_width < $sram_row + $east_strip} {
    set core_width [snap_up [expr {$sram_row + $east_strip}] $site_width]
    set core_height [snap_up [expr {$needed / $core_width}] $row_height]
}
# A grade keeps the 800 MHz part's core, which its settings give as core_size
if {[info exists core_size]} {
    lassign $core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: stream writer die %.3f x %.3f um, core %.3f x %.3f um" \
    $die_width $die_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_level_tracks

# Place the SRAMs on the M4 track grid, flush with the south core edge
set x $core_margin
set y [snap_up $core_margin 0.048]
foreach inst $srams {
    lassign [master_size [$inst getMaster]] width height
    set x [expr {$x + $macro_channel}]
    set location [list [snap_up $x 0.432] $y]
    place_macro -macro_name [$inst getName] -location $location -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] ([[$inst getMaster] getName]) at $location"
    set x [expr {[lindex $location 0] + $width}]
}
set sram_east $x

# Place the ports by interface
set axi [get_ports m_axi_*]
set entry [get_ports ep_*]
set others {}
foreach port [get_ports *] {
    if {![string match m_axi_* [get_name $port]] && ![string match ep_* [get_name $port]]} {
        lappend others $port
    }
}
set die_top $die_height
set_io_pin_constraint -pin_names $axi -region right:[expr {$core_margin + 2.0}]-[expr {$die_height - $core_margin - 2.0}]
set_io_pin_constraint -pin_names $entry -region bottom:[expr {$sram_east + 1.0}]-[expr {$die_width - $core_margin - 2.0}]
set_io_pin_constraint -pin_names $others -region top:[expr {$core_margin + 2.0}]-[expr {0.7 * $die_width}]
# Pins stay on M4 and M5, whose pitch divides the top's placement grid, so
# that they land on the top's tracks. M6 pins came off track there.
place_pins -hor_layers {M4} -ver_layers {M5} -corner_avoidance 2.0
