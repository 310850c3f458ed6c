# Stream partition, C stepping
include = ["signoff/stream_writer.limits.toml", "signoff/stream_writer_design_c.toml"]

[vars]
start = "build/stream_writer/b"
eco = "build/stream_writer/c"

[files]
synth = "build/stream_writer/1_synth.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stream_writer.sdc", "constraints/b_stepping.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stream_writer.sdc", "constraints/b_stepping.sdc"]

# The ECO starts from the routed B database
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "outline", "clock_tree", "logic", "placement"]
except = ["spare_*_sdfh*"]
reason = "the C stepping only seeds spare cells in free sites of the routed B database, so the logic and every placed cell stay as at B. The spare flops are listed under except: their clock and inputs are tied low, so they join no clock tree, chain or logic until a metal fix uses them"

# Moved cells, as a share of the B database's placed cells
[[goal]]
figure = "cells_moved_pct"
value = "100.0 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 2.0
