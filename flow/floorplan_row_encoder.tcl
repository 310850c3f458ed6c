# Row encoder outline, macros and pins

# Lay out the block
# Drawn as placed at R0, north-west of the hub: the ports face the vertical
# spine on the east edge at the south end, and the three SRAMs stand in a row
# along the north edge, away from the hub. Each SRAM has its pin channel on
# its west side, where its pins (M4) and their hold buffers are.

# Order the SRAMs: the FIFO pair, then the byte staging SRAM
set srams [concat [macros_of fakeram_256x64] [macros_of fakeram7_256x32]]

# Size the core
# The width is the row of SRAMs with their channels and a margin on the
# east. The height gives the utilization over the rows that the SRAMs and
# their halos leave.
set sram_row 0.0
set blocked 0.0
set sram_height 0.0
foreach inst $srams {
    lassign [master_size [$inst getMaster]] width height
    set sram_row [expr {$sram_row + $macro_channel + $width}]
    set blocked [expr {$blocked + ($width + 2 * $macro_halo) * ($height + $macro_halo)}]
    set sram_height [expr {max($sram_height, $height)}]
}
set core_width [snap_up [expr {$sram_row + $east_margin}] $site_width]
set core_height [snap_up [expr {($cell_area / $utilization + $blocked) / $core_width}] $row_height]
set core_height [expr {max($core_height, [snap_up [expr {2 * $sram_height}] $row_height])}]
# A grade keeps the 800 MHz part's core, which its settings give as core_size
if {[info exists core_size]} {
    lassign $core_size core_width core_height
}

# Keep the mirrored copies' pins on the top's M4 tracks
# An MX or R180 copy at a y origin on the M4 grid puts a pin at the origin
# plus the die height less the pin's own y. With the tracks 12 nm off the
# grid, that lands on a track only if the die height is an odd multiple of
# half the 48 nm pitch, so rows are added until it is.
while {abs(fmod($core_height + 2 * $core_margin - 0.024 + 1e-6, 0.048)) > 2e-6} {
    set core_height [expr {$core_height + $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: row encoder die %.3f x %.3f um, core %.3f x %.3f um" \
    $die_width $die_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_level_tracks

# Place the SRAMs on the M4 track grid, flush with the north core edge
set x $core_margin
set core_top [expr {$core_margin + $core_height}]
foreach inst $srams {
    lassign [master_size [$inst getMaster]] width height
    set x [expr {$x + $macro_channel}]
    set location [list [snap_up $x 0.432] [snap_down [expr {$core_top - $height}] 0.048]]
    place_macro -macro_name [$inst getName] -location $location -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] ([[$inst getMaster] getName]) at $location"
    set x [expr {[lindex $location 0] + $width}]
}
set sram_bottom [expr {$core_top - $sram_height - $macro_halo}]

# Lower the density in the middle
# The context file and the coder land in the middle of the logic, and that is
# the block's worst congestion.
set middle [list [expr {$core_margin + 0.25 * $core_width}] \
    [expr {$core_margin + 0.3 * ($sram_bottom - $core_margin)}] \
    [expr {$core_margin + 0.75 * $core_width}] \
    [expr {$core_margin + 0.7 * ($sram_bottom - $core_margin)}]]
create_blockage -region $middle -max_density $middle_density

# Place the ports on the east edge at the south end, near the hub
set pin_low [expr {$core_margin + 2.0}]
set pin_high [expr {$pin_low + $pin_span}]
set_io_pin_constraint -pin_names [get_ports *] -region right:$pin_low-$pin_high
# Pins stay on M4, whose pitch divides the top's placement grid, so that every
# copy's pins land on the top's tracks. M6 pins came off track in the MX and
# R180 copies.
place_pins -hor_layers {M4} -ver_layers {M5} -corner_avoidance 1.0
