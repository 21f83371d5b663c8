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

# The top is placed and routed with a copy of the slice's abstract whose M6 lines stand as the top's own
# routing obstructions, because the global router merges a block's obstructions on one layer into one
# rectangle and would close M6 over the slice (floorplan stage). The slice's GDS holds the lines.
[[macro]]
name = "rtc_slice"
lef = "build/kopje_rtc/rtc_slice.route.lef"
gds = "build/rtc_slice/eco/6_final.gds"
lib = { slow = "build/rtc_slice/views/rtc_slice_SS.lib", typical = "build/rtc_slice/views/rtc_slice_TT.lib", fast = "build/rtc_slice/views/rtc_slice_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched in the layout, through the slices' scan_in pins, which the RTL ties low and which nothing reads while scan_en is low"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "the register block answers every access OKAY"

# Bits 0, 4 to 7 of the write data and byte strobe 0 are the only ones that a register takes
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]",
  "axi_wdata[1*]", "axi_wdata[2*]", "axi_wdata[3*]", "axi_wdata[8]", "axi_wdata[9]"]
reason = "registers are word-aligned and hold only the bits that the register map defines"
