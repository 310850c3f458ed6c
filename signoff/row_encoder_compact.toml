# Row encoder partition, compact derivative
include = ["signoff/row_encoder_compact.limits.toml", "signoff/row_encoder_design_compact.toml"]

[files]
synth = "build/compact/row_encoder/1_synth.v"
def = "build/compact/row_encoder/6_final.def"
gds = "build/compact/row_encoder/6_final.gds"

# The B stepping's limits and the whole-design transition limit, in both modes
[[mode]]
name = "func"
sdc = ["constraints/row_encoder.sdc", "constraints/b_stepping.sdc", "constraints/grade_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/row_encoder.sdc", "constraints/b_stepping.sdc", "constraints/grade_900.sdc"]
