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

# Supply feeds: the M9 strap segments under the cluster's pads (integration notes, Power).
# Pads of 16 um on a 50 um grid per rail, VDD centred at (25 + 50i, 25 + 50j) um and VSS 25 um
# east of them, for every pad that covers part of the die. Each feed is a strap of the rail
# under the pad (three under a whole pad), at the pad's middle and 6 um to each side.
[power]
sources.VDD = [
    ["M9", 19.5, 19.0], ["M9", 19.5, 25.0], ["M9", 19.5, 31.0],
    ["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0],
    ["M9", 30.5, 19.0], ["M9", 30.5, 25.0], ["M9", 30.5, 31.0],
    ["M9", 19.5, 69.0], ["M9", 19.5, 75.0], ["M9", 19.5, 81.0],
    ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0],
    ["M9", 30.5, 69.0], ["M9", 30.5, 75.0], ["M9", 30.5, 81.0],
    ["M9", 19.5, 119.0], ["M9", 19.5, 125.0],
    ["M9", 25.0, 119.0], ["M9", 25.0, 125.0],
    ["M9", 30.5, 119.0], ["M9", 30.5, 125.0],
    ["M9", 69.5, 19.0], ["M9", 69.5, 25.0], ["M9", 69.5, 31.0],
    ["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0],
    ["M9", 80.5, 19.0], ["M9", 80.5, 25.0], ["M9", 80.5, 31.0],
    ["M9", 69.5, 69.0], ["M9", 69.5, 75.0], ["M9", 69.5, 81.0],
    ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0],
    ["M9", 80.5, 69.0], ["M9", 80.5, 75.0], ["M9", 80.5, 81.0],
    ["M9", 69.5, 119.0], ["M9", 69.5, 125.0],
    ["M9", 75.0, 119.0], ["M9", 75.0, 125.0],
    ["M9", 80.5, 119.0], ["M9", 80.5, 125.0],
    ["M9", 119.5, 19.0], ["M9", 119.5, 25.0], ["M9", 119.5, 31.0],
    ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0],
    ["M9", 130.5, 19.0], ["M9", 130.5, 25.0], ["M9", 130.5, 31.0],
    ["M9", 119.5, 69.0], ["M9", 119.5, 75.0], ["M9", 119.5, 81.0],
    ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0],
    ["M9", 130.5, 69.0], ["M9", 130.5, 75.0], ["M9", 130.5, 81.0],
    ["M9", 119.5, 119.0], ["M9", 119.5, 125.0],
    ["M9", 125.0, 119.0], ["M9", 125.0, 125.0],
    ["M9", 130.5, 119.0], ["M9", 130.5, 125.0],
    ["M9", 169.5, 19.0], ["M9", 169.5, 25.0], ["M9", 169.5, 31.0],
    ["M9", 175.0, 19.0], ["M9", 175.0, 25.0], ["M9", 175.0, 31.0],
    ["M9", 180.5, 19.0], ["M9", 180.5, 25.0], ["M9", 180.5, 31.0],
    ["M9", 169.5, 69.0], ["M9", 169.5, 75.0], ["M9", 169.5, 81.0],
    ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0],
    ["M9", 180.5, 69.0], ["M9", 180.5, 75.0], ["M9", 180.5, 81.0],
    ["M9", 169.5, 119.0], ["M9", 169.5, 125.0],
    ["M9", 175.0, 119.0], ["M9", 175.0, 125.0],
    ["M9", 180.5, 119.0], ["M9", 180.5, 125.0],
]
sources.VSS = [
    ["M9", 5.5, 19.0], ["M9", 5.5, 25.0], ["M9", 5.5, 31.0],
    ["M9", 5.5, 69.0], ["M9", 5.5, 75.0], ["M9", 5.5, 81.0],
    ["M9", 5.5, 119.0], ["M9", 5.5, 125.0],
    ["M9", 44.5, 19.0], ["M9", 44.5, 25.0], ["M9", 44.5, 31.0],
    ["M9", 50.0, 19.0], ["M9", 50.0, 25.0], ["M9", 50.0, 31.0],
    ["M9", 55.5, 19.0], ["M9", 55.5, 25.0], ["M9", 55.5, 31.0],
    ["M9", 44.5, 69.0], ["M9", 44.5, 75.0], ["M9", 44.5, 81.0],
    ["M9", 50.0, 69.0], ["M9", 50.0, 75.0], ["M9", 50.0, 81.0],
    ["M9", 55.5, 69.0], ["M9", 55.5, 75.0], ["M9", 55.5, 81.0],
    ["M9", 44.5, 119.0], ["M9", 44.5, 125.0],
    ["M9", 50.0, 119.0], ["M9", 50.0, 125.0],
    ["M9", 55.5, 119.0], ["M9", 55.5, 125.0],
    ["M9", 94.5, 19.0], ["M9", 94.5, 25.0], ["M9", 94.5, 31.0],
    ["M9", 100.0, 19.0], ["M9", 100.0, 25.0], ["M9", 100.0, 31.0],
    ["M9", 105.5, 19.0], ["M9", 105.5, 25.0], ["M9", 105.5, 31.0],
    ["M9", 94.5, 69.0], ["M9", 94.5, 75.0], ["M9", 94.5, 81.0],
    ["M9", 100.0, 69.0], ["M9", 100.0, 75.0], ["M9", 100.0, 81.0],
    ["M9", 105.5, 69.0], ["M9", 105.5, 75.0], ["M9", 105.5, 81.0],
    ["M9", 94.5, 119.0], ["M9", 94.5, 125.0],
    ["M9", 100.0, 119.0], ["M9", 100.0, 125.0],
    ["M9", 105.5, 119.0], ["M9", 105.5, 125.0],
    ["M9", 144.5, 19.0], ["M9", 144.5, 25.0], ["M9", 144.5, 31.0],
    ["M9", 150.0, 19.0], ["M9", 150.0, 25.0], ["M9", 150.0, 31.0],
    ["M9", 155.5, 19.0], ["M9", 155.5, 25.0], ["M9", 155.5, 31.0],
    ["M9", 144.5, 69.0], ["M9", 144.5, 75.0], ["M9", 144.5, 81.0],
    ["M9", 150.0, 69.0], ["M9", 150.0, 75.0], ["M9", 150.0, 81.0],
    ["M9", 155.5, 69.0], ["M9", 155.5, 75.0], ["M9", 155.5, 81.0],
    ["M9", 144.5, 119.0], ["M9", 144.5, 125.0],
    ["M9", 150.0, 119.0], ["M9", 150.0, 125.0],
    ["M9", 155.5, 119.0], ["M9", 155.5, 125.0],
]

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["time_gray"]
to = ["u_timebase.u_sync_evclk.stage1", "u_timebase.u_sync_uclk.stage1"]
reason = "the chip's time base is a Gray count that changes one bit per step, sampled in evclk and in uclk"

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_queue.read_gray", "g_port[*].u_queue.write_gray"]
reason = "queue pointers cross in Gray code, one bit per entry"

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_ingress.drop_gray"]
to = ["u_regs.u_drop_sync.stage1"]
reason = "drop counts are Gray counts that step by one, read on uclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
reason = "request and acknowledge levels of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_write", "u_regs.request_addr", "u_regs.request_data"]
reason = "the request word is loaded only while the handshake is idle and held while the synchronized request level is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reply"]
to = ["u_regs.reg_rdata"]
reason = "read data is held from before the acknowledge level rises until after it falls"

[[crossing]]
scheme = "reset"
from = ["uclk_rst_n", "evclk_rst_n", "rclk_rst_n"]
modes = ["func"]
reason = "each reset pin enters the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_evclk_rst_sync.stage2", "u_uclk_rst_sync.stage2"]
modes = ["func"]
reason = "the synchronized evclk and uclk resets cross to the other domain as levels, for the queue flush"

[[crossing]]
scheme = "static"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out carries no data in functional mode, whichever domain a chain ends in"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes from one clock tree to another"
