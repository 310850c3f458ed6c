# Stream writer settings

# Floorplan
# The outline was sized at 52% from the scan netlist at the RTL freeze and is
# frozen since, so later RTL changes keep its core.
set utilization 0.52
set core_size {126.900 94.230}
set max_signal_layer M6
set macro_edge south
set macro_channel 5.0
set macro_halo 1.0
set north_strip 10.0
set east_strip 15.0
set core_margin 1.08

# Power grid
set strap_pitch 5.4

# Scan
set scan_chains 8
set scan_chain_limit 600

# Placement
set place_density 0.60

# Clock tree
set cts_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 30
set sram_tap_lead 40
set sram_tap_tries 8
set sram_clock_buffer BUFx12f_ASAP7_75t_L

# Timing repair
set setup_margin 10
set hold_margin 6

# Global routing
set min_clock_layer M4
set route_adjustment 0.25
set route_setup_limit -15
set route_iterations_global 100

# Detailed routing
set route_iterations 64
