include = [
    "signoff/dawsonite_eva.limits.toml",
    "signoff/dawsonite_eva.feeds.toml",
    "signoff/dawsonite_eva.common.toml",
]
design = "design.json"

# The layout under judgement: the flow's build folder, or another one given by -D build=FOLDER.
[vars]
build = "build/dawsonite_eva"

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

# The committed hand-off views are those of the released layout, which since release 1.2 is the
# patched one, so they are judged by signoff/dawsonite_eva_eco.toml.
