# Array top, 900 MHz grade
include = ["signoff/cabac_array_900.limits.toml", "signoff/cabac_array_design_900.toml", "signoff/cabac_array_900_bumps.toml"]

[files]
synth = "build/g900/cabac_array/1_synth.v"
def = "build/g900/cabac_array/6_final.def"
gds = "build/g900/cabac_array/6_final.gds"

# The grade's period, the B stepping's limits and the grade's own, in both modes
[[mode]]
name = "func"
sdc = ["constraints/cabac_array.sdc", "constraints/b_stepping.sdc", "constraints/grade_900.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/cabac_array.sdc", "constraints/b_stepping.sdc", "constraints/grade_900.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

# Partitions of the grade
[[macro]]
name = "row_encoder"
lef = "build/g900/row_encoder/row_encoder.lef"
gds = "build/g900/row_encoder/6_final.gds"
lib = { slow = "build/g900/row_encoder/row_encoder_SS.lib", typical = "build/g900/row_encoder/row_encoder_TT.lib", fast = "build/g900/row_encoder/row_encoder_FF.lib" }
report = "build/signoff/row_encoder_900/report.json"

[[macro]]
name = "stream_writer"
lef = "build/g900/stream_writer/stream_writer.lef"
gds = "build/g900/stream_writer/6_final.gds"
lib = { slow = "build/g900/stream_writer/stream_writer_SS.lib", typical = "build/g900/stream_writer/stream_writer_TT.lib", fast = "build/g900/stream_writer/stream_writer_FF.lib" }
report = "build/signoff/stream_writer_900/report.json"
