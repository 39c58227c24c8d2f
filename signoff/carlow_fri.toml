include = "signoff/carlow_fri.limits.toml"
design = "design.json"

[files]
synth = "build/carlow_fri/synth.v"
def = "build/carlow_fri/route.def"
gds = "build/carlow_fri/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/carlow_fri.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carlow_fri.sdc"]

[[timing.port]]
name = "status_error"
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fold_lane"
lef = "build/fold_lane/views/fold_lane.lef"
gds = "build/fold_lane/final.gds"
lib = { slow = "build/fold_lane/views/fold_lane_ss.lib", typical = "build/fold_lane/views/fold_lane_tt.lib", fast = "build/fold_lane/views/fold_lane_ff.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and enters the two-flop reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"
