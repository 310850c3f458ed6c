# Array top, D stepping
include = ["signoff/cabac_array.limits.toml", "signoff/cabac_array_design_d.toml", "signoff/cabac_array_bumps.toml"]

[vars]
start = "build/cabac_array/c"
eco = "build/cabac_array/d"

[files]
synth = "build/cabac_array/d/1_synth.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cabac_array.sdc", "constraints/b_stepping.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cabac_array.sdc", "constraints/b_stepping.sdc"]

# The fix starts from the routed C database and changes only metal
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "outline", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the D stepping is a metal-only change of the top's own logic: it may only reconnect cells that the C database already holds, spares included, and reroute the nets whose pins change, so the base layers, the clock tree and the top metal that carries the grid stay as at C"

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
