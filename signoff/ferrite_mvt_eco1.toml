include = ["signoff/ferrite_mvt_eco1.limits.toml", "signoff/power_sources.toml", "signoff/ferrite_mvt_block.toml"]

# The patched design and bench, as make copies them; the layout is the ECO's final database
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/ferrite_mvt.v"
def = "build/eco/13_eco_finish.def"
gds = "build/eco/13_eco_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_eco1.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_chan_mask"]
reason = "CHANNEL_MASK, one two-stage synchronizer a bit on acq_clk; each hit reads a single bit, so the bits need not agree"

# FROZEN LAYOUT
# The final layout against the finished 1.1 layout
[frozen]
start = "build/flow/11_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds CHANNEL_MASK to the signed-off 1.1 layout"
except = []

# OWN TARGETS
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 300
