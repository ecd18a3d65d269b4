include = ["signoff/vre_top.limits.toml", "signoff/vre_top.power.toml"]
design = "designs/vre_top.json"
patience = 4
# clk_lite is clk divided by two at the clock generator, rising edges aligned, and both are timed as one
# synchronous system
related_clocks = [["clk", "clk_lite"]]

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vre_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vre_top.shift.sdc"]

[[macro]]
name = "vre_raycore"
lef = "build/raycore/views/vre_raycore.lef"
gds = "build/raycore/views/vre_raycore.gds"
lib = { slow = "build/raycore/views/vre_raycore_SS.lib", fast = "build/raycore/views/vre_raycore_FF.lib", typical = "build/raycore/views/vre_raycore_TT.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp*", "s_axil_rresp*", "m_axi_arid[1]", "m_axi_arid[2]", "m_axi_arid[3]", "m_axi_arlen[1]",
  "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
  "m_axi_arsize*", "m_axi_arburst*", "m_axi_awid*", "m_axi_awlen*", "m_axi_awsize*", "m_axi_awburst*", "m_axi_wstrb*"]
reason = "the interface fixes them: every access is OKAY, reads use IDs 0 and 1 with one or two beats, writes ID 1 with four beats, every burst is INCR of 32-byte beats with all strobes"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the registers are 32-bit words at word addresses, so the byte offset within a word is not decoded"
