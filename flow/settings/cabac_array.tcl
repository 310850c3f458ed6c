# Array top settings

# Floorplan
set max_signal_layer M7
set vertical_spine 25.0
set horizontal_spine 28.0
set channel 4.0
set edge_channel 3.0
set keepout_channel 0.0
set keepout_quarter north_east

# Power grid
set strap_pitch 10.8
set upper_strap_pitch 5.4
set upper_strap_width 1.6
set upper_strap_spacing 1.0

# Scan
set scan_chains 8
set scan_chain_limit 600
set first_chain 48

# Placement
set place_density 0.60
set macro_halo 1.0

# Clock tree
set cts_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 30
set cts_buffer_distance 60
set sram_tap_lead 40
set sram_tap_tries 8
set sram_clock_buffer BUFx12f_ASAP7_75t_L

# Timing repair
set setup_margin 10
set hold_margin 5

# Global routing
set min_clock_layer M4
set route_adjustment 0.25
set route_setup_limit -15
set route_iterations_global 100

# Detailed routing
set route_iterations 64
