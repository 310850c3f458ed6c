# Row encoder partition, C stepping
include = ["signoff/row_encoder.limits.toml", "signoff/row_encoder_design_c.toml"]

[vars]
start = "build/row_encoder/b"
eco = "build/row_encoder/c"

[files]
synth = "$eco/1_synth.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/row_encoder.sdc", "constraints/b_stepping.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/row_encoder.sdc", "constraints/b_stepping.sdc"]

# The ECO starts from the routed B database
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "outline", "clock_tree"]
except = ["spare_*_sdfh*"]
reason = "the C stepping patches the binarizer's level limit into the routed B database and seeds spare cells, with the clock tree, SRAMs, ports and outline frozen; the logic and placement change where the function does. The spare flops are listed under except: their clock and inputs are tied low, so they join no clock tree, chain or logic until a metal fix uses them"

# Moved cells, as a share of the B database's placed cells
[[goal]]
figure = "cells_moved_pct"
value = "100.0 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 2.0
