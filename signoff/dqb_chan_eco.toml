# Release 1.1: the partition after the ECO on the routed database of release 1.0
include = "signoff/dqb_chan.limits.toml"
name = "dqb_chan-eco"
design = "build/eco/src/designs/dqb_chan.json"

[files]
synth = "build/eco/chan/1_synth.v"
def = "build/eco/chan/9_final.def"
gds = "build/eco/chan/9_final.gds"

# The layout of release 1.0 is the start: only the ECO's gates and their wires may change
[frozen]
start = "build/chan/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the routed partition adds gates on free sites and routes their nets"

# Six gates were estimated before the first ECO run: four 4-input ANDs and one more for the all-ones detect, and
# the OR that holds the counter
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/dqb_chan.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/dqb_chan.scan.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Port budgets of the partition: the channel port against cclk as at the top, the links against bclk with 40%
# on each side of the top's register slices
[[timing.port]]
name = ["cmd_*", "rd_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["scan"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Channel reset in scan mode: the reset synchronizers are bypassed and crst_n is held inactive by the tester
[[crossing]]
scheme = "other"
modes = ["scan"]
from = ["crst_n"]
reason = "scan mode bypasses the reset synchronizers, and the tester holds crst_n inactive through shift and capture"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["crst_n"]
to = ["u_crst_bclk.stage", "u_crst_cclk.stage"]
reason = "the channel reset is asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_bclk_ctrl.reset_req", "u_cclk_ctrl.reset_ack", "u_bclk_ctrl.stop"]
reason = "the bclk side's reset request and stop flag and the cclk side's acknowledge, levels of one handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.write_gray", "u_cmd_fifo.read_gray", "u_ret_fifo.write_gray"]
gated_by = ["u_bclk_ctrl.up", "u_cclk_ctrl.released", "u_cclk_ctrl.u_stop_sync.q", "u_crst_cclk.stage"]
reason = "Gray-coded FIFO pointers; each synchronizer is cleared while its side of the channel is down"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.entry"]
to = ["u_cmd_fifo.cmd_data"]
reason = "command FIFO words are written on bclk and read on cclk only behind the synchronized write pointer"
