# Stream partition, 900 MHz grade
include = ["signoff/stream_writer_900.limits.toml", "signoff/stream_writer_design_900.toml"]

[files]
synth = "build/g900/stream_writer/1_synth.v"
def = "build/g900/stream_writer/6_final.def"
gds = "build/g900/stream_writer/6_final.gds"

# The grade's period, the B stepping's limits and the grade's own, in both modes
[[mode]]
name = "func"
sdc = ["constraints/stream_writer.sdc", "constraints/b_stepping.sdc", "constraints/grade_900.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/stream_writer.sdc", "constraints/b_stepping.sdc", "constraints/grade_900.sdc"]
vars = { CORE_PERIOD_PS = "1111" }
