# Row encoder partition, A stepping
include = ["signoff/row_encoder.limits.toml", "signoff/row_encoder_design.toml"]

[files]
synth = "build/row_encoder/1_synth.v"
def = "build/row_encoder/6_final.def"
gds = "build/row_encoder/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/row_encoder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/row_encoder.sdc"]
