# Row encoder partition, 900 MHz grade
include = ["signoff/row_encoder_900.limits.toml", "signoff/row_encoder_design_900.toml"]

[files]
synth = "build/g900/row_encoder/1_synth.v"
def = "build/g900/row_encoder/6_final.def"
gds = "build/g900/row_encoder/6_final.gds"

# The grade's period, the B stepping's limits and the grade's own, in both modes
[[mode]]
name = "func"
sdc = ["constraints/row_encoder.sdc", "constraints/b_stepping.sdc", "constraints/grade_900.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/row_encoder.sdc", "constraints/b_stepping.sdc", "constraints/grade_900.sdc"]
vars = { CORE_PERIOD_PS = "1111" }
