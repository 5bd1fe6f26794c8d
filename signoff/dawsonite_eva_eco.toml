include = [
    "signoff/dawsonite_eva.limits.toml",
    "signoff/dawsonite_eva.feeds.toml",
    "signoff/dawsonite_eva.common.toml",
]

# Release 1.2: release 1.1's layout with the register port's acknowledge changed in metal on
# spare cells. The design file names the patched copy of the RTL and bench that make eco-sources
# writes.
design = "build/dawsonite_eva/eco/design.json"

[vars]
build = "build/dawsonite_eva"

[files]
synth = "$build/eco/1_synth.v"
def = "$build/7_eco_metal.def"
gds = "$build/7_eco_metal.gds"

# The 1,066 MHz grade: uclk at 937.5 ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# METAL-ONLY CHANGE
# The patched layout keeps every cell of release 1.1 in its place, its pins, outline and clock
# tree, and every layer that the patch's routing does not use.
[frozen]
start = "$build/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the register port's acknowledge is changed on two spare cells, and its nets are routed on M2 and M3, with vias to the pins on M1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The seven nets that the patch touches: the two new ones, the three whose pins changed and the
# island's two tie nets.
[[goal]]
figure = "nets_rerouted"
max = 7

# HAND-OFF VIEWS
# The committed abstract, spare-cell list, timing models and hand-off constraints, copied by
# make eco-handoff from the views of the patched layout, must equal the ones that make eco-views
# builds.
[[rebuilt]]
committed = "views/*.lef"
built = "$build/eco_views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$build/eco_views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "$build/eco_views/*.sdc"

[[rebuilt]]
committed = "views/*.tsv"
built = "$build/eco_views/*.tsv"
