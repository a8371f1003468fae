include = ["signoff/ferrite_mvt_speed.limits.toml", "signoff/power_sources.toml", "signoff/ferrite_mvt_block.toml"]
design = "design_speed.json"

# The 100 MHz grade builds in a folder of its own; -D build=build/flow times release 2.0's layout
# against this grade's constraints
[vars]
build = "build/speed"

[files]
synth = "$build/synth/ferrite_mvt.v"
def = "$build/11_finish.def"
gds = "$build/11_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "2.1" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "2.1" }
