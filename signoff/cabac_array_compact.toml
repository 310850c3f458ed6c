# Array top, compact derivative
include = ["signoff/cabac_array_compact.limits.toml", "signoff/cabac_array_design_compact.toml", "signoff/cabac_array_compact_bumps.toml"]

[files]
synth = "build/compact/cabac_array/1_synth.v"
def = "build/compact/cabac_array/6_final.def"
gds = "build/compact/cabac_array/6_final.gds"

# The B stepping's limits and the whole-design transition limit, in both modes
[[mode]]
name = "func"
sdc = ["constraints/cabac_array.sdc", "constraints/b_stepping.sdc", "constraints/grade_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cabac_array.sdc", "constraints/b_stepping.sdc", "constraints/grade_900.sdc"]

# Partitions of the derivative
[[macro]]
name = "row_encoder"
lef = "build/compact/row_encoder/row_encoder.lef"
gds = "build/compact/row_encoder/6_final.gds"
lib = { slow = "build/compact/row_encoder/row_encoder_SS.lib", typical = "build/compact/row_encoder/row_encoder_TT.lib", fast = "build/compact/row_encoder/row_encoder_FF.lib" }
report = "build/signoff/row_encoder_compact/report.json"

[[macro]]
name = "stream_writer"
lef = "build/compact/stream_writer/stream_writer.lef"
gds = "build/compact/stream_writer/6_final.gds"
lib = { slow = "build/compact/stream_writer/stream_writer_SS.lib", typical = "build/compact/stream_writer/stream_writer_TT.lib", fast = "build/compact/stream_writer/stream_writer_FF.lib" }
report = "build/signoff/stream_writer_compact/report.json"
