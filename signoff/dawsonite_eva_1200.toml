include = [
    "signoff/dawsonite_eva_1200.limits.toml",
    "signoff/dawsonite_eva.feeds.toml",
    "signoff/dawsonite_eva.common.toml",
]

# The 1,200 MHz grade: release 1.2's RTL and bench, the patched copy that make grade-sources
# writes, laid out again for uclk at 833.333 ps in release 1.1's outline and pins.
design = "build/dawsonite_eva_1200/design.json"

[vars]
build = "build/dawsonite_eva_1200"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# The constraints read the grade from UCLK_GRADE.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { UCLK_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { UCLK_GRADE = "1200" }

# HAND-OFF VIEWS
# The committed abstract, spare-cell list, hold report, timing models and hand-off constraints of
# the grade, copied by make grade-handoff, must equal the ones that make builds from its layout.
[[rebuilt]]
committed = "views/1200/*.lef"
built = "$build/views/*.lef"

[[rebuilt]]
committed = "views/1200/*.lib"
built = "$build/views/*.lib"

[[rebuilt]]
committed = "views/1200/*.sdc"
built = "$build/views/*.sdc"

[[rebuilt]]
committed = "views/1200/*.tsv"
built = "$build/views/*.tsv"
