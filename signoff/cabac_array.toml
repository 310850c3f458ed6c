# Array top, A stepping
include = ["signoff/cabac_array.limits.toml", "signoff/cabac_array_design.toml", "signoff/cabac_array_bumps.toml"]

[files]
synth = "build/cabac_array/1_synth.v"
def = "build/cabac_array/6_final.def"
gds = "build/cabac_array/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cabac_array.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cabac_array.sdc"]

# Partitions at the A stepping
[[macro]]
name = "row_encoder"
lef = "build/row_encoder/row_encoder.lef"
gds = "build/row_encoder/6_final.gds"
lib = { slow = "build/row_encoder/row_encoder_SS.lib", typical = "build/row_encoder/row_encoder_TT.lib", fast = "build/row_encoder/row_encoder_FF.lib" }
report = "build/signoff/row_encoder/report.json"

[[macro]]
name = "stream_writer"
lef = "build/stream_writer/stream_writer.lef"
gds = "build/stream_writer/6_final.gds"
lib = { slow = "build/stream_writer/stream_writer_SS.lib", typical = "build/stream_writer/stream_writer_TT.lib", fast = "build/stream_writer/stream_writer_FF.lib" }
report = "build/signoff/stream_writer/report.json"
