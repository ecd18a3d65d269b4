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
# Port budgets of the specification's port-budget section, derived from flat timing of the routed
# levels. The first entry is the loosest that every port group meets, and each group then holds its
# own figures from constraints/vre_raycore.func.sdc.
[[timing.port]]
name = ["*"]
input_ns = [0.22, 0.28]
output_ns = [0.071, 0.18]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
[[timing.port]]
name = ["bk_*"]
modes = ["func"]
input_ns = [-0.022, 0.501]
[[timing.port]]
name = ["px_ready"]
modes = ["func"]
input_ns = [0.002, 0.300]
[[timing.port]]
name = ["rst_n", "core_id*"]
modes = ["func"]
input_ns = [0.220, 0.615]
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.009, 0.630]
[[timing.port]]
name = ["bk_ready", "st_tile_done", "st_sample", "st_stranded"]
modes = ["func"]
output_ns = [-0.051, 0.180]
[[timing.port]]
name = ["px_valid"]
modes = ["func"]
output_ns = [0.038, 0.514]
[[timing.port]]
name = ["px_data*"]
modes = ["func"]
output_ns = [0.071, 0.467]
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.043, 0.610]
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
