include = "signoff/dawsonite_eva.limits.toml"
design = "design.json"

[files]
synth = "build/dawsonite_eva/1_synth.v"
def = "build/dawsonite_eva/6_final.def"
gds = "build/dawsonite_eva/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout scripts after synthesis"

# scan_out carries no data in functional mode, and the specification gives it no budget there.
# A 100 ps delay against uclk only gives each port a timed check in that mode.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
