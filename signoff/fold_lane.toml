include = "signoff/fold_lane.limits.toml"
design = "designs/fold_lane.json"

[files]
synth = "build/fold_lane/synth.v"
def = "build/fold_lane/route.def"
gds = "build/fold_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fold_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fold_lane.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.408]
output_ns = [0.0, 0.408]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

# The top's memories stand in the bench around the lane
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]
