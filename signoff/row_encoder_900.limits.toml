# Row encoder partition, 900 MHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is 22,000 cells; the ceiling is twice that
cells = 44000

[limits]
# Static drop: 3% per rail in all, 1% of it inside the partition
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[timing]
# Transition limit on signal nets from the aging review (B stepping on)
max_slew_ns = 0.09

# Core clock at 900 MHz; hold uncertainty as from the B stepping on
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[power]
# SRAM power scaled with the clock from 800 to 900 MHz: 2.25 mW per 256-word macro
macro_mw.fakeram_256x64 = 2.25
macro_mw.fakeram7_256x32 = 2.25

# Same outline as the 800 MHz part, so the grade drops into the same slot
[[goal]]
figure = "die_area_um2"
min = 8950
max = 9600
