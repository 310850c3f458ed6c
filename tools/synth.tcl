# Synthesis of one level

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(OUT_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# Read the slow corner, LVT first
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the macros' views last
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}
foreach view [split [string trim [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]]] {
    if {$view ne ""} {
        read_liberty $view
    }
}

# Bar cells that have no scan twin
# Every flop must become an SDFH or SDFL after the floorplan, so only
# DFFHQN and DFFLQN may be used. DFFHQx4 and DFFLQx4 have Q outputs, the
# set/reset flop and the latches have no scan version, and the clock gates
# come from the RTL only. The weak *xp* cells stay barred as in the platform.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Bar RVT, so that LVT is the base flavour and SLVT is taken only where a
# path needs it. Left free, RVT becomes nine cells in ten, flops included.
set_dont_use {*_ASAP7_75t_R}

# Bar what the caller lists, such as a grade's SLVT flops
if {[info exists ::env(EXTRA_DONT_USE)] && [string trim $::env(EXTRA_DONT_USE)] ne ""} {
    set_dont_use $::env(EXTRA_DONT_USE)
}

# Keep registers as written
# Both settings must come before the design is linked (read_sdc links). They
# keep constant and equal registers, which the rtl check pairs by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)

# Read the constraints in the flow's mode
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build
synthesize -effort medium -stages $out/stages

# Report and write
report_results
report_design_area
report_cell_usage
write_netlist $out/synth.v
