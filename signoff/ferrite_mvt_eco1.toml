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
# The final layout against the finished 1.1 layout: ports, pins, outline, placement and clock tree
# are kept. Excepted are the new registers, which are new sinks of the clock trees, and the gates
# of the old cones that the sweep removed (placement), as the ECO stage lists them in
# build/eco/12_eco_mask_cells.txt (written here by scripts/eco_frozen_list.py).
[frozen]
start = "build/flow/11_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds CHANNEL_MASK to the signed-off 1.1 layout: new registers on free leaves or leaf copies, and the swept gates of the changed registers' old cones"
except = [
    "u_apb.cfg_chan_mask*", "u_mask_sync.*",
    "_38470_", "_53263_", "_53264_", "_53269_", "_54245_", "_54251_", "_54252_", "_54255_",
    "_54256_", "_54267_", "_54269_", "_54270_", "_54271_", "_54273_", "_54274_", "_54275_",
    "_54276_", "_54277_", "_54278_", "_54279_", "_54280_", "_54281_", "_54282_", "_54283_",
    "_54286_", "_54287_", "_54288_", "_54289_", "_54291_", "_54292_", "_54293_", "_54294_",
    "_54297_", "_54298_", "_54299_", "_54300_", "_54301_", "_54302_", "_54303_", "_54304_",
    "_54305_", "_54306_", "_54307_", "_54308_", "_54310_", "_54314_", "_54319_", "_54321_",
    "_54322_", "_54323_", "_54324_", "_54326_", "_54328_", "_54329_", "_54330_", "_54331_",
    "_54332_", "_54333_", "_54334_", "_54335_", "_54336_", "_54337_", "_54338_", "_54339_",
    "_56953_", "_56958_", "_56959_", "_56960_", "_57277_", "_57278_", "_57279_", "_57280_",
]

# OWN TARGETS
# The plan sizes the ECO at about 130 cells and 200 nets, counting its logic alone: 16 register
# bits with their decode and read path, 32 synchronizer stages, and a select and gate at each hit
# port. Its cones came to 166 cells with the registers. The 16 synchronized bits then run 1.2 mm
# from the APB registers to the hit ports, and their buffers, the hold cells of the new paths in
# scan shift and the antenna diodes of the rerouted nets come on top. The bounds allow two and a
# half times the plan's cells and three times its nets for that, and a larger ECO fails them.
[[goal]]
figure = "cells_added"
max = 325

[[goal]]
figure = "nets_rerouted"
max = 600
