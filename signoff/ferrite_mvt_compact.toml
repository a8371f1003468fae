include = ["signoff/ferrite_mvt_compact.limits.toml", "signoff/power_sources.toml", "signoff/ferrite_mvt_block.toml"]
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/synth/ferrite_mvt.v"
def = "$build/11_finish.def"
gds = "$build/11_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "2.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "2.0" }
