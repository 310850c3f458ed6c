# Routed trial of a spare-cell patch

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings/eco_d.tcl

# Read a setting from the environment, or take its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set started [clock seconds]
set limit [expr {double([setting TRIAL_SLEW_LIMIT_PS 90])}]
set trial_dir $::env(TRIAL_DIR)
set report_file [setting TRIAL_REPORT $trial_dir/reports/routed.txt]
set routed_dir [setting TRIAL_ROUTED_DIR $trial_dir/routed]
file mkdir [file dirname $report_file] $routed_dir

# Print a progress line
proc note {text} {
    puts "spare_trial_routed: $text"
    flush stdout
}

# Open the routed database on its extracted wires
# The patch is routed in this session alone and never saved, so the level's
# database stays as routed. Only the report, and the patched SPEF and DEF
# under the trial's own folder, are written.
read_physical
read_corners {ss SS ff FF}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints
set_parasitics_and_cells
foreach corner {ss ff} {
    read_spef -corner $corner $build/6_final.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
note "opened $build/6_final.odb, limit [format %.1f $limit] ps"

# Count the pins over their transition limit at the slow corner
proc slew_misses {} {
    with_output_to_variable text {report_check_types -max_slew -violators -corner ss}
    regexp -all {\(VIOLATED\)} $text
}

# Read a slack in ps, refusing one that the timer could not give
proc read_slack {kind corner} {
    set value [worst_slack -$kind -corner $corner]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "spare_trial_routed: no $kind slack at $corner ($value)"
    }
    return $value
}

# Take the figures of the whole design
proc design_figures {} {
    dict create setup_ss [read_slack max ss] hold_ss [read_slack min ss] hold_ff [read_slack min ff] \
        slew_misses [slew_misses]
}

set before [design_figures]
note [format "before: setup ss %.1f ps, hold ss %.1f ps, hold ff %.1f ps, %d pins over the transition limit" \
    {*}[dict values $before]]

# Read the patch's connections
source $::env(SPARE_PATCH)
if {[llength $patch_nets] == 0 || [llength $patch_connections] == 0} {
    error "spare_trial_routed: $::env(SPARE_PATCH) lists no patch"
}
global_route -start_incremental

# Make the patch's nets
foreach name $patch_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "spare_trial_routed: net $name exists already"
    }
    odb::dbNet_create $block $name
}

# Reconnect the spares' and registers' pins
# A spare and its tie net carry dont_touch, which odb honours, so the flags
# come off for the change and go back on the spares after it.
set touched [dict create]
set used_spares {}
foreach connection $patch_connections {
    lassign $connection inst_name pin net_name
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "spare_trial_routed: $inst_name or $net_name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spare_trial_routed: $inst_name has no pin $pin"
    }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend used_spares $inst
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name $net
}
foreach inst [lsort -unique $used_spares] {
    $inst setDoNotTouch 1
}
note "connections: [llength $patch_connections] pins on [llength $patch_nets] new nets,\
    [llength [lsort -unique $used_spares]] spares used, [dict size $touched] nets changed"

# Reroute only the nets whose pins changed
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
note "$destroyed of the changed nets had wires before"
set_routing_layers -signal $eco_d_bottom_layer-$eco_d_top_layer
global_route -end_incremental

# Nets that a router message names, by net or by instance pin
proc named_nets {text} {
    global block
    set nets [dict create]
    foreach word [regexp -all -inline {[^\s'\"(),;]+} $text] {
        set net [$block findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)[/:]([^/:]+)$} $word -> inst_name pin]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm $pin]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
        }
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

# Route the changed nets on the tracks
# The router can stop with DRT-1231 on a pin of a net that the patch did not
# touch. The wires of the nets it names are then destroyed as well, and the
# route is run again.
set violations_file [file normalize $routed_dir/route_drc.rpt]
set rerouted [dict create]
for {set round 1} {1} {incr round} {
    file delete $violations_file
    if {![catch {detailed_route -output_drc $violations_file -droute_end_iter $route_iterations \
        -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1} message]} {
        break
    }
    set stuck [named_nets $message]
    if {![string match *DRT-1231* $message] || [dict size $stuck] == 0 || $round >= 3} {
        error "spare_trial_routed: the router stopped: $message"
    }
    note "round $round stopped with DRT-1231 on [join [lsort [dict keys $stuck]] { }], routing them again"
    global_route -start_incremental
    dict for {name net} $stuck {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set rerouted $name $net
    }
    global_route -end_incremental
}
if {![file exists $violations_file]} {
    error "spare_trial_routed: the router wrote no violation report ($violations_file)"
}
set violations 0
set in [open $violations_file]
while {[gets $in line] >= 0} {
    if {[string match "violation type*" $line]} {
        incr violations
    }
}
close $in
note "route: $violations router violations, $round detailed routing runs"

# Read each changed net's routed length
# Extraction drops the router's patches from the database, so the lengths
# are read ahead of it.
set wire_um [dict create]
dict for {name net} [dict merge $touched $rerouted] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        dict set wire_um $name 0.0
    } else {
        dict set wire_um $name [expr {double([$wire getLength]) / $dbu}]
    }
}
write_def $routed_dir/patched.def

# Extract the wires and time both corners on them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $routed_dir/patched.spef
foreach corner {ss ff} {
    read_spef -corner $corner $routed_dir/patched.spef
}
set after [design_figures]
note [format "after: setup ss %.1f ps, hold ss %.1f ps, hold ff %.1f ps, %d pins over the transition limit" \
    {*}[dict values $after]]

# Slow-corner transition at each pin of a net, from the limit report
proc pin_slews {name} {
    with_output_to_variable text \
        {report_check_types -max_slew -net $name -corner ss -max_count 100000 -digits 2 -no_line_splits}
    set slews [dict create]
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line \
            -> pin pin_limit slew slack status]} {
            dict set slews $pin $slew
        }
    }
    return $slews
}

# Report each changed net's driver, loads, wire and worst transition
set patch_set [dict create]
foreach name $patch_nets {
    dict set patch_set $name 1
}
set failures {}
set over_nets {}
set worst 0.0
set worst_net -
set patch_worst 0.0
set patch_worst_net -
set out [open $report_file w]
puts $out "# net driver driver_cell loads wire_um worst_ss_slew_ps against [format %.1f $limit] ps, routed and extracted"
foreach name [lsort -dictionary [dict keys $wire_um]] {
    set net [$block findNet $name]
    set driver -
    set driver_cell -
    set loads 0
    set slews [pin_slews $name]
    set net_worst 0.0
    set missing {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            set driver $pin_name
            set driver_cell [[$inst getMaster] getName]
        } else {
            incr loads
        }
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] != 1 || ![dict exists $slews [get_full_name $pin]]} {
            lappend missing $pin_name
            continue
        }
        set net_worst [expr {max($net_worst, [dict get $slews [get_full_name $pin]])}]
    }
    set flags {}
    if {[llength $missing]} {
        lappend flags no_slew
        lappend failures "no ss transition at $name ([join $missing { }])"
    }
    if {$driver ne "-" && $loads > 0 && [dict get $wire_um $name] <= 0.0} {
        lappend flags unrouted
        lappend failures "$name is unrouted"
    }
    if {$net_worst > $limit} {
        lappend flags over
        lappend over_nets $name
        lappend failures [format "%s at %.1f ps" $name $net_worst]
    }
    if {[dict exists $patch_set $name]} {
        lappend flags patch
        if {$driver eq "-"} {
            lappend failures "patch net $name has no driver"
        }
        if {$net_worst > $patch_worst} {
            set patch_worst $net_worst
            set patch_worst_net $name
        }
    }
    if {$net_worst > $worst} {
        set worst $net_worst
        set worst_net $name
    }
    puts $out [string trimright [format "%s %s %s %d %.1f %.1f %s" $name $driver $driver_cell $loads \
        [dict get $wire_um $name] $net_worst [join $flags ,]]]
}

# Summarize and judge the trial
set elapsed [expr {[clock seconds] - $started}]
set summary [list \
    [format "nets %d (%d of the patch), over %.1f ps %d, worst %.1f ps at %s" [dict size $wire_um] \
        [llength $patch_nets] $limit [llength $over_nets] $worst $worst_net] \
    [format "worst patch net: %.1f ps at %s" $patch_worst $patch_worst_net] \
    [format "pins over the transition limit at ss: %d before, %d after" \
        [dict get $before slew_misses] [dict get $after slew_misses]] \
    [format "setup ss: %.1f ps before, %.1f ps after" [dict get $before setup_ss] [dict get $after setup_ss]] \
    [format "hold ss: %.1f ps before, %.1f ps after" [dict get $before hold_ss] [dict get $after hold_ss]] \
    [format "hold ff: %.1f ps before, %.1f ps after" [dict get $before hold_ff] [dict get $after hold_ff]] \
    [format "router violations: %d" $violations] \
    [format "run time: %d s" $elapsed]]
if {$violations > 0} {
    lappend failures "$violations router violations"
}

# Judge every other net too
# The router can move wires of nets whose pins did not change, which the
# table above does not list, so any new pin over the limit fails the trial.
if {[dict get $after slew_misses] > [dict get $before slew_misses]} {
    lappend failures [format "%d pins over the transition limit after, %d before" \
        [dict get $after slew_misses] [dict get $before slew_misses]]
}
if {[llength $failures]} {
    lappend summary "result: FAIL, [join $failures {; }]"
} else {
    lappend summary "result: PASS"
}
foreach line $summary {
    puts $out $line
    note $line
}
close $out
if {[llength $failures]} {
    error "spare_trial_routed: the trial failed: [join $failures {; }]"
}
note "the database was not written"
