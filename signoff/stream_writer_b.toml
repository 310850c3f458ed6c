# Stream partition, B stepping
include = ["signoff/stream_writer.limits.toml", "signoff/stream_writer_design.toml"]

[vars]
start = "build/stream_writer"
eco = "build/stream_writer/b"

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

# The ECO starts from the routed A database
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "outline", "clock_tree", "logic"]
reason = "the B stepping adds and resizes cells on the routed A database, with the clock tree, SRAMs, ports and outline frozen"

# Moved cells, as a share of the A database's placed cells
[[goal]]
figure = "cells_moved_pct"
value = "100.0 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 2.0
