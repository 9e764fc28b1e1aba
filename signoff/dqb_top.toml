include = "signoff/dqb_top.limits.toml"
design = "designs/dqb_top.json"
# The top holds eight partitions and 90,000 cells of its own: give every tool four times its time-out
patience = 4

[files]
synth = "build/top/1_synth.v"
def = "build/top/9_final.def"
gds = "build/top/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dqb_top.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/dqb_top.scan.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The channel partition, hardened, with its routed views; its own sign-off run is build/signoff/dqb_chan
[[macro]]
name = "dqb_chan"
lef = "build/chan/9_final.lef"
gds = "build/chan/9_final.gds"
lib = { slow = "build/chan/9_final.slow.lib", typical = "build/chan/9_final.typical.lib", fast = "build/chan/9_final.fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# APB write data bits that no register field takes
[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "register fields not named in the Interface document (Register map) ignore writes, so no register takes these bits"

# Scan mode bypasses the reset synchronizers, and the tester holds every reset inactive through shift and capture
[[crossing]]
scheme = "other"
modes = ["scan"]
from = ["brst_n", "presetn", "crst*_n"]
reason = "scan mode bypasses the reset synchronizers, and the tester holds the resets inactive through shift and capture"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["brst_n", "presetn"]
to = ["u_brst_sync.stage", "u_prst_sync.stage", "u_brst_pclk_sync.stage", "u_reset_tree.g_local*.u_sync.stage"]
reason = "the block and APB resets are asserted asynchronously and released through a synchronizer in each domain that they reach"

# The channel resets go straight to the partitions, whose own sign-off checks their synchronizers
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["crst*_n"]
to = ["u_chan*.crst_n"]
reason = "each channel reset goes straight to its partition's crst_n pin and is released there through a synchronizer in each of its domains, which the partition's own crossings check lists"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request", "u_cfg_sync.acknowledge"]
reason = "the configuration handshake's request and acknowledge, toggles of one round"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.word_bundle_size", "u_cfg_sync.word_chan_enable", "u_cfg_sync.word_bank_map", "u_cfg_sync.word_clear", "u_cfg_sync.snapshot"]
reason = "the configuration word and the status snapshot are held for a whole round and copied only behind the synchronized request or acknowledge"
