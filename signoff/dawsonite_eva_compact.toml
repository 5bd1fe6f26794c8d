include = [
    "signoff/dawsonite_eva_compact.limits.toml",
    "signoff/dawsonite_eva_compact.feeds.toml",
    "signoff/dawsonite_eva.common.toml",
]

# The compact derivative: release 1.2's RTL and bench, the patched copy that make compact-sources
# writes, laid out again at 1,066 MHz in a smaller outline with release 1.2's pins in their order.
design = "build/dawsonite_eva_compact/design.json"

[vars]
build = "build/dawsonite_eva_compact"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# The 1,066 MHz grade: uclk at 937.5 ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# HAND-OFF VIEWS
# The committed abstract, spare-cell list, hold report, timing models and hand-off constraints of
# the derivative, copied by make compact-handoff, must equal the ones that make builds from its
# layout.
[[rebuilt]]
committed = "views/compact/*.lef"
built = "$build/views/*.lef"

[[rebuilt]]
committed = "views/compact/*.lib"
built = "$build/views/*.lib"

[[rebuilt]]
committed = "views/compact/*.sdc"
built = "$build/views/*.sdc"

[[rebuilt]]
committed = "views/compact/*.tsv"
built = "$build/views/*.tsv"
