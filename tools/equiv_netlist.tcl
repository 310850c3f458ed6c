# Netlist of a layout database for equivalence

# Read a layout database, or a synthesized netlist on the kit's views
if {[info exists ::env(VERILOG_FILE)] && $::env(VERILOG_FILE) ne ""} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64 fakeram7_64x28} {
        read_lef $platform/lef/$macro.lef
    }
    if {[info exists ::env(BLOCK_LEF)]} {
        foreach lef $::env(BLOCK_LEF) {
            read_lef $lef
        }
    }
    read_verilog $::env(VERILOG_FILE)
    link_design $::env(TOP)
} else {
    read_db $::env(ODB_FILE)
}
set block [ord::get_db_block]

# Take the scan outputs off
# The RTL ties them low until the chains are stitched, so the reference
# loses them too.
set removed 0
foreach pattern $::env(SCAN_OUTPUTS) {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $pattern || [string match "$pattern\\\[*" $name]} {
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
            incr removed
        }
    }
}
puts "equiv netlist: $removed scan outputs removed"

# Drop cells without signal pins
# Taps, fillers and decaps carry no logic and have no timing view.
set physical 0
foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        odb::dbInst_destroy $inst
        incr physical
    }
}
puts "equiv netlist: $physical cells without signal pins dropped"

write_verilog $::env(NETLIST_FILE)
