include = ["signoff/ferrite_mvt_eco2.limits.toml", "signoff/power_sources.toml", "signoff/ferrite_mvt_block.toml"]

# The patched design and bench, as make copies them; the layout is the ECO's final database
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/ferrite_mvt.v"
def = "build/eco2/12_eco_stop.def"
gds = "build/eco2/12_eco_stop.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_eco2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_stop.stopped"]
to = ["spare_44_dfr_0"]
reason = "IRQ_STATUS bit 3: the stop controller's stopped into a two-stage synchronizer of spare flip-flops (groups 44 and 37) on the ungated core branch; its first stage is bounded by one core period in constraints/func_eco2.sdc"

# FROZEN LAYOUT
# The final layout against the finished 1.3 layout: a metal-only fix. Cells, their places and the
# fill cells (base layers), ports, pins, pin order, outline and the clock tree are kept, and so are
# the wires, vias and fill above met4.
[frozen]
start = "build/flow/11_finish.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via4", "met5"]
reason = "ECO 2 rewires 18 spare cells of release 1.3 in met1 to met4 and their vias, with no cell added, removed, moved or resized"

# OWN TARGETS
# From the specification's targets for ECO 2, set before the fix was routed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60
