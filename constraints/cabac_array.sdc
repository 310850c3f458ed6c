# Array top constraints (ps, fF)

# Sign-off sets SIGNOFF_MODE to func or shift. The flow reads this file with
# neither, which leaves scan_en and test_mode free so that shift paths get
# hold repair while the clocks keep their functional periods.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Clocks
# The functional core period is 1250 ps for the 800 MHz part. The 900 MHz
# grade sets CORE_PERIOD_PS to 1111; the ring clock and the port budgets
# outside the block stay as they are.
set func_period 1250
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set func_period $::env(CORE_PERIOD_PS)
}
set core_period [expr {$mode eq "shift" ? 10000 : $func_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Test controls
if {$mode eq "func"} {
    # Hold scan and test mode off, which selects every flop's functional input.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
    # Hold scan and test mode on, which selects every flop's scan input and
    # opens every clock gate.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drive, load and transition
# Leave the driving cell out when the block's timing views are written, since
# the view would count the clock port's driver into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]
set_max_transition 120 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set ring_ref [at_mean_arrival ring_clk]

# Select ports of one direction
proc interface_ports {direction patterns} {
    get_ports -quiet -filter "direction == $direction" $patterns
}

# Put both delays on a group of ports
proc port_budget {reference inputs outputs input_max output_max} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $input_max $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $output_max $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# Scan chain 55 holds the ring-clock flops, so its ports go with ring_clk
set core_chains {}
for {set chain 0} {$chain < 55} {incr chain} {
    lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {string cat scan_in \[ $chain \]}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat scan_out \[ $chain \]}]]
set ring_scan_in [get_ports {scan_in[55]}]
set ring_scan_out [get_ports {scan_out[55]}]

# Budgets outside the block, input and output
if {$mode eq "shift"} {
    set budgets {se {4000 4000} axi {4000 4000} south {4000 4000} ring {4000 4000} scan {4000 4000}}
} else {
    set budgets {se {560 560} axi {500 625} south {440 440} ring {4000 4000} scan {440 440}}
}

# Syntax-element stream, west edge
port_budget $core_ref [interface_ports input se_*] [interface_ports output se_*] \
    {*}[dict get $budgets se]

# Memory write port, east edge
port_budget $core_ref [interface_ports input m_axi_*] [interface_ports output m_axi_*] \
    {*}[dict get $budgets axi]

# Entry points and row-start commands, south edge
port_budget $core_ref [interface_ports input {ep_* seq_*}] [interface_ports output {ep_* seq_*}] \
    {*}[dict get $budgets south]

# Scan ports, south edge
# Outside shift the scan ports take the south edge's budget, on the clock of
# their chain. The flow still times the free scan enable to every flop.
port_budget $core_ref [concat $core_scan_in [get_ports {scan_en test_mode}]] $core_scan_out \
    {*}[dict get $budgets scan]
port_budget $ring_ref $ring_scan_in $ring_scan_out {*}[dict get $budgets scan]

# Register ring, north edge
port_budget $ring_ref [get_ports ring_in_*] [get_ports ring_out_*] {*}[dict get $budgets ring]

# Resets
# The zero input delays only mark the reset ports as constrained for
# check_setup. The max delays below replace the setup checks they would start.
set_input_delay 0 -clock core_clk [get_ports {core_rst_n noc_rst_n}]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# Bound each asynchronous reset to one core period. Every reset port meets a
# two-flop synchronizer in its own domain, so only the wire to the first
# stages is timed, and they all see the reset within a cycle of each other.
set_max_delay $func_period -ignore_clock_latency -from [get_ports {core_rst_n noc_rst_n ring_rst_n}]
# Drop hold on the asynchronous resets, which only reach synchronizers.
set_false_path -hold -from [get_ports {core_rst_n noc_rst_n ring_rst_n}]

# Ring to core crossing
# Bound the ring-to-core paths to one core period. The ring node and the core
# registers exchange a request and an acknowledge through two-flop
# synchronizers, and the data beside them is held until the other side has
# synchronized the request, which takes two core cycles at least.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound the core-to-ring paths alike. The acknowledge and read data are held
# until the ring node has synchronized the acknowledge.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Drop hold from ring to core, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Drop hold from core to ring, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
