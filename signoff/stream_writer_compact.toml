# Stream partition, compact derivative
include = ["signoff/stream_writer_compact.limits.toml", "signoff/stream_writer_design_compact.toml"]

[files]
synth = "build/compact/stream_writer/1_synth.v"
def = "build/compact/stream_writer/6_final.def"
gds = "build/compact/stream_writer/6_final.gds"

# The B stepping's limits and the whole-design transition limit, in both modes
[[mode]]
name = "func"
sdc = ["constraints/stream_writer.sdc", "constraints/b_stepping.sdc", "constraints/grade_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stream_writer.sdc", "constraints/b_stepping.sdc", "constraints/grade_900.sdc"]
