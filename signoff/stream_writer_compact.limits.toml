# Stream partition, compact derivative: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is 19,000 cells; the ceiling is twice that
cells = 38000

[limits]
# Static drop: 3% per rail in all, 1% of it inside the partition
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[timing]
# Transition limit on signal nets from the aging review (B stepping on)
max_slew_ns = 0.09

# Core clock at 800 MHz; hold uncertainty as from the B stepping on
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[power]
# SRAM power: 2 mW per 256-word macro, 0.8 mW per smaller one
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_128x64 = 0.8
