# Array top, C stepping
include = ["signoff/cabac_array.limits.toml", "signoff/cabac_array_design_c.toml", "signoff/cabac_array_bumps.toml"]

[vars]
start = "build/cabac_array/b"
eco = "build/cabac_array/c"

[files]
synth = "build/cabac_array/1_synth.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cabac_array.sdc", "constraints/b_stepping.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cabac_array.sdc", "constraints/b_stepping.sdc"]

# The ECO starts from the routed B database
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "outline", "clock_tree", "logic", "placement"]
reason = "the top's own RTL is unchanged at the C stepping: it seeds spare cells in free sites of the routed B database and repairs only what the C partitions' views call for, so the logic and every placed cell stay as at B. The top's spare clusters hold no flop, since a metal fix of the top adds no register"

# Moved cells, as a share of the B database's placed cells
[[goal]]
figure = "cells_moved_pct"
value = "100.0 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 2.0

# Partitions at the C stepping
[[macro]]
name = "row_encoder"
lef = "build/row_encoder/row_encoder.lef"
gds = "build/row_encoder/c/6_final.gds"
lib = { slow = "build/row_encoder/c/row_encoder_SS.lib", typical = "build/row_encoder/c/row_encoder_TT.lib", fast = "build/row_encoder/c/row_encoder_FF.lib" }
report = "build/signoff/row_encoder_c/report.json"

[[macro]]
name = "stream_writer"
lef = "build/stream_writer/stream_writer.lef"
gds = "build/stream_writer/c/6_final.gds"
lib = { slow = "build/stream_writer/c/stream_writer_SS.lib", typical = "build/stream_writer/c/stream_writer_TT.lib", fast = "build/stream_writer/c/stream_writer_FF.lib" }
report = "build/signoff/stream_writer_c/report.json"
