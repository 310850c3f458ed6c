# Trial of a spare-cell patch on a routed top

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl

# Open the routed database on its extracted wires
# The patch is made in this session alone: nothing is written back, so the
# database stays as routed.
read_physical
read_corners {ss SS}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints
set_parasitics_and_cells
read_spef -corner ss $build/6_final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Make the patch's nets and reconnect the spares' and registers' pins
source $::env(SPARE_PATCH)
foreach name $patch_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "spare_trial: net $name exists already"
    }
    odb::dbNet_create $block $name
}
set touched [dict create]
foreach connection $patch_connections {
    lassign $connection inst_name pin net_name
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "spare_trial: $inst_name or $net_name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spare_trial: $inst_name has no pin $pin"
    }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        dict set touched [$old getName] 1
    }
    $iterm connect $net
    dict set touched $net_name 1
}

# Estimate the changed nets from the placement
# Their wires are not routed in this session, so each gets a Steiner
# estimate on the level's layers, as the flow times nets before routing.
estimate_parasitics -placement

# Report each changed net's driver, length and worst transition
proc net_length {net} {
    global dbu
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}
}

set limit 90.0
set over 0
set worst 0.0
set out [open $::env(TRIAL_REPORT) w]
puts $out "# net driver driver_cell loads box_um worst_slew_ps against $limit ps"
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set driver -
    set driver_cell -
    set loads 0
    set net_worst 0.0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $pin_name]
        if {[$iterm isOutputSignal]} {
            set driver $pin_name
            set driver_cell [[$inst getMaster] getName]
        } else {
            incr loads
        }
        if {[llength $pin]} {
            set slew [get_property $pin slew_max]
            set net_worst [expr {max($net_worst, $slew)}]
        }
    }
    if {$net_worst > $limit} {
        incr over
    }
    set worst [expr {max($worst, $net_worst)}]
    puts $out [format "%s %s %s %d %.1f %.1f" $name $driver $driver_cell $loads [net_length $net] $net_worst]
}
puts $out [format "nets %d, over the limit %d, worst %.1f ps" [dict size $touched] $over $worst]
close $out
puts [format "spare_trial: %d changed nets, %d over %.0f ps, worst %.1f ps; the database was not written" \
    [dict size $touched] $over $limit $worst]
