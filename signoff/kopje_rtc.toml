include = ["signoff/kopje_rtc.limits.toml", "signoff/kopje_rtc.bumps.toml"]
design = "design.json"
# The top holds eight slices flat in its GDS and netlist, so every tool gets four times its time-out
patience = 4
related_clocks = [["clk", "clk_axi"]]

[files]
synth = "build/kopje_rtc/1_synth.v"
odb = "build/kopje_rtc/6_final.odb"
gds = "build/kopje_rtc/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/kopje_rtc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/kopje_rtc.shift.sdc"]

[[macro]]
name = "rtc_slice"
lef = "build/rtc_slice/views/rtc_slice.lef"
gds = "build/rtc_slice/eco/6_final.gds"
lib = { slow = "build/rtc_slice/views/rtc_slice_SS.lib", typical = "build/rtc_slice/views/rtc_slice_TT.lib", fast = "build/rtc_slice/views/rtc_slice_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched in the layout"
