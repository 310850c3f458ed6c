# Functional patch of a routed database

namespace eval function_patch {
    variable nets {}
    variable cells {}
    variable connections {}
    variable removals {}
}

# Record the patch file's entries
proc function_patch::patch_net {name} {
    variable nets
    lappend nets $name
}

proc function_patch::patch_cell {name master pins} {
    variable cells
    lappend cells [list $name $master $pins]
}

proc function_patch::patch_connect {instance pin old new} {
    variable connections
    lappend connections [list $instance $pin $old $new]
}

proc function_patch::patch_remove {name} {
    variable removals
    lappend removals $name
}

# Find a net or instance that the patch names, or stop
proc function_patch::find {kind name} {
    set block [ord::get_db_block]
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        error "function_patch: the patch names [string tolower $kind] $name, which the database lacks"
    }
    return $object
}

# Tell whether a pin belongs to the clock or the scan chain
proc function_patch::protected {iterm} {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {SE SI}} {
        return 1
    }
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [$net getSigType] ne "SIGNAL"}]
}

# Centre of an instance
proc function_patch::centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc apply_function_patch {patch_file} {
    foreach list {nets cells connections removals} {
        set function_patch::$list {}
    }
    namespace eval function_patch [list source $patch_file]
    set db [ord::get_db]
    set block [ord::get_db_block]

    # Check every name before the first change
    foreach name $function_patch::nets {
        if {[$block findNet $name] ne "NULL"} {
            error "function_patch: net $name exists already"
        }
    }
    foreach entry $function_patch::cells {
        lassign $entry name master pins
        if {[$block findInst $name] ne "NULL"} {
            error "function_patch: instance $name exists already"
        }
        set master_object [$db findMaster $master]
        if {$master_object eq "NULL"} {
            error "function_patch: no master $master"
        }
        foreach {pin net} $pins {
            if {[$master_object findMTerm $pin] eq "NULL"} {
                error "function_patch: $master has no pin $pin"
            }
            if {$net ni $function_patch::nets} {
                set net_object [function_patch::find Net $net]
                if {[$net_object getSigType] ne "SIGNAL"} {
                    error "function_patch: $name would join the [$net_object getSigType] net $net"
                }
            }
        }
    }
    foreach entry $function_patch::connections {
        lassign $entry instance pin old new
        set iterm [[function_patch::find Inst $instance] findITerm $pin]
        if {$iterm eq "NULL"} {
            error "function_patch: $instance has no pin $pin"
        }
        if {[function_patch::protected $iterm]} {
            error "function_patch: $instance/$pin is a clock or scan pin, which the patch must not move"
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $old} {
            error "function_patch: $instance/$pin is not on $old, so the patch does not fit this database"
        }
        if {$new ni $function_patch::nets} {
            function_patch::find Net $new
        }
    }
    foreach name $function_patch::removals {
        set inst [function_patch::find Inst $name]
        foreach iterm [$inst getITerms] {
            if {[function_patch::protected $iterm] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                error "function_patch: $name is on a clock or scan net, so it stays"
            }
        }
    }

    # Create the nets and cells
    foreach name $function_patch::nets {
        odb::dbNet_create $block $name
    }
    set new_cells {}
    foreach entry $function_patch::cells {
        lassign $entry name master pins
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect [$block findNet $net]
        }
        lappend new_cells $inst
    }

    # Move the changed pins to the new logic
    set emptied {}
    foreach entry $function_patch::connections {
        lassign $entry instance pin old new
        set iterm [[$block findInst $instance] findITerm $pin]
        $iterm disconnect
        $iterm connect [$block findNet $new]
        lappend emptied $old
    }

    # Remove the cells left without loads
    # The patch lists them from the changed pins backwards, so each one has
    # lost its last load before it is reached.
    foreach name $function_patch::removals {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                error "function_patch: $name still drives [$net getName]"
            }
            lappend emptied [$net getName]
        }
        odb::dbInst_destroy $inst
    }
    set destroyed 0
    foreach name [lsort -unique $emptied] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            incr destroyed
        }
    }

    # Place each new cell at the centre of the cells it joins
    # Cells that join only new ones wait for a later pass.
    set waiting $new_cells
    set placed_new {}
    while {[llength $waiting] > 0} {
        set still {}
        foreach inst $waiting {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ([$iterm isInputSignal] && ![$other isOutputSignal])} {
                        continue
                    }
                    if {[$neighbour isPlaced] && ($neighbour ni $new_cells || $neighbour in $placed_new)} {
                        lassign [function_patch::centre $neighbour] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs] == 0} {
                lappend still $inst
                continue
            }
            set master [$inst getMaster]
            set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2)}]
            set y [expr {round(([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2)}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend placed_new $inst
        }
        if {[llength $still] == [llength $waiting]} {
            error "function_patch: [llength $still] new cells join no placed cell"
        }
        set waiting $still
    }

    puts "function_patch: [llength $function_patch::nets] nets and [llength $new_cells] cells created"
    puts "function_patch: [llength $function_patch::connections] pins reconnected"
    puts "function_patch: [llength $function_patch::removals] cells removed, $destroyed nets left empty destroyed"
    set names {}
    foreach inst $new_cells {
        lappend names [$inst getName]
    }
    return $names
}
