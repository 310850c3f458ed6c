# Synthesis of a metal-only patch onto the spare cell types

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(OUT_DIR)
file mkdir $out

# Read the slow corner's LVT cells, which the spares are
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}

# Allow only the spare cells' types
# Mapping needs a buffer even where the patch has none.
set_dont_use *
unset_dont_use $::env(SPARE_CELLS)

# Build for area, since no path of the patch is timed here
read_rtl -top $::env(PATCH_TOP) {*}$::env(PATCH_FILES)
synthesize -effort medium
report_cell_usage
write_netlist $out/patch.v
