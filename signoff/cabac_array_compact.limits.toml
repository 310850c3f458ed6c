# Array top, compact derivative: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic is 12,000 cells; the ceiling is twice that
cells = 24000

[limits]
# Static drop: 3% per rail in all, 2% of it in the top's grid
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[timing]
# Transition limit on signal nets from the aging review (B stepping on)
max_slew_ns = 0.09

# Clocks: core clock at 800 MHz, ring and shift as before; hold uncertainty as from the B stepping on
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Syntax-element stream, west edge
[[timing.port]]
name = ["se_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# Memory write port, east edge
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.625]

# Entry points and row-start commands, south edge
[[timing.port]]
name = ["ep_*", "seq_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# Register ring, north edge, on the ring clock
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[power]
# SRAM power: 0.8 mW per macro under 256 words
macro_mw.fakeram7_64x28 = 0.8

# Array throughput over 4 rows by 32 CTUs, at 3 bypass bins a cycle
[[goal]]
figure = "bench_bins_per_cycle"
min = 4.5

# Longest uncontended snapshot hand-off, last bin of a row's second CTU to the next row's first bin
[[goal]]
figure = "bench_handoff_cycles"
max = 110

# Next chip's slot: bounding box of the L at least 16% under the 800 MHz part's 104,972 um2, reconstruction buffer still in its north-east quarter
[[goal]]
figure = "die_area_um2"
max = 88000
