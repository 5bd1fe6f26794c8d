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

# The supply feeds under the cluster's pads are generated from the floorplan into the
# included feeds file (integration notes, Power).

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
