include = "signoff/vre_raycore.limits.toml"
design = "designs/vre_raycore.json"
[files]
synth = "build/raycore/synth.v"
odb = "build/raycore/final.odb"
gds = "build/raycore/final.gds"
[[mode]]
name = "func"
sdc = ["constraints/vre_raycore.func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/vre_raycore.shift.sdc"]
[[timing.port]]
name = ["bk_*", "px_ready"]
modes = ["func"]
input_ns = [0.0, 0.30]
[[timing.port]]
name = ["bk_ready", "st_*"]
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["px_valid", "px_data*"]
modes = ["func"]
output_ns = [0.0, 0.35]
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.70]
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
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
