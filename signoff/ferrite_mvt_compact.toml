include = ["signoff/ferrite_mvt_compact.limits.toml", "signoff/power_sources.toml", "signoff/ferrite_mvt_block.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/ferrite_mvt.v"
def = "build/flow/11_finish.def"
gds = "build/flow/11_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
