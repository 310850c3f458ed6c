# Stream partition, A stepping
include = ["signoff/stream_writer.limits.toml", "signoff/stream_writer_design.toml"]

[files]
synth = "build/stream_writer/1_synth.v"
def = "build/stream_writer/6_final.def"
gds = "build/stream_writer/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stream_writer.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stream_writer.sdc"]
