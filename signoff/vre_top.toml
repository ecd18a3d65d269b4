include = ["signoff/vre_top.limits.toml", "signoff/vre_top.power.toml"]
design = "designs/vre_top.json"
patience = 4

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
