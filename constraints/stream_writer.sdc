# Stream writer partition constraints (ps, fF)

# Sign-off sets SIGNOFF_MODE to func or shift. The flow reads this file with
# neither, which leaves scan_en and test_mode free so that shift paths get
# hold repair while the clock keeps its functional period.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Clock
# The functional period is 1250 ps for the 800 MHz part. The 900 MHz grade
# sets CORE_PERIOD_PS to 1111, and its port budgets below follow the period.
set func_period 1250
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set func_period $::env(CORE_PERIOD_PS)
}
set period [expr {$mode eq "shift" ? 10000 : $func_period}]
create_clock -name core_clk -period $period [get_ports core_clk]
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

# Every port is registered inside this block and again on the far side, and
# the top puts a register on any route longer than 150 um, so a port path
# crosses one top route at most. Of the period, 40% is kept for the far
# side's flop and wire, 20% for the top's route and 40% for this side's wire
# and flop. Each port therefore sees 60% of the period outside (750 ps in
# func at 800 MHz, 666.6 ps at 900 MHz, 6 ns in shift).
set outside [expr {0.6 * $period}]

# Put both delays on a group of ports
proc port_budget {reference outside patterns} {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $outside $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $outside $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# Resets and test, from the top's fan-out trees
port_budget $core_ref $outside {core_rst_n noc_rst_n scan_en test_mode scan_in* scan_out*}

# Substream words, row starts and slice openings from the top
port_budget $core_ref $outside {bs_* row_* slice_*}

# Configuration from the top's registers
port_budget $core_ref $outside {cfg_*}

# Completions and errors to the scoreboard and counters
port_budget $core_ref $outside {done_* wr_error drain_busy}

# Memory write port, straight to the top's east edge
# The top's own budget outside is 625 ps out and 500 ps in, and the route to
# the die edge is a few microns, so the 60% share is the tighter bound.
port_budget $core_ref $outside {m_axi_*}

# Entry points, straight to the top's south edge (440 ps outside the top)
port_budget $core_ref $outside {ep_*}
