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
