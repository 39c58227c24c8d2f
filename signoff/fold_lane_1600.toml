include = "signoff/fold_lane_1600.limits.toml"
design = "designs/fold_lane_1600.json"

[files]
synth = "build/1600/fold_lane/synth.v"
def = "build/1600/fold_lane/route.def"
gds = "build/1600/fold_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fold_lane_1600.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fold_lane_1600.sdc"]

# PORT BUDGETS
# Outputs keep 60% of the period outside. Each input group has the top's
# latest arrival at SS as its maximum and its earliest arrival at FF as
# its minimum, with 40 and 12 ps of margin (specification, Speed grade 1600).
[[timing.port]]
name = "*"
modes = ["func"]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_data*"
modes = ["func"]
input_ns = [0.015, 0.310]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_data*"
modes = ["shift"]
input_ns = [0.015, 3.000]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_beta*"
modes = ["func"]
input_ns = [0.020, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_beta*"
modes = ["shift"]
input_ns = [0.020, 3.000]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_inverse*"
modes = ["func"]
input_ns = [0.015, 0.260]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_inverse*"
modes = ["shift"]
input_ns = [0.015, 3.000]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_tag*"
modes = ["func"]
input_ns = [0.020, 0.235]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_tag*"
modes = ["shift"]
input_ns = [0.020, 3.000]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_valid"
modes = ["func"]
input_ns = [0.030, 0.265]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_valid"
modes = ["shift"]
input_ns = [0.030, 3.000]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_arity8"
modes = ["func"]
input_ns = [0.025, 0.210]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_arity8"
modes = ["shift"]
input_ns = [0.025, 3.000]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.040, 0.275]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.040, 3.000]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.060, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.060, 3.000]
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

[[allow]]
what = "unread_input"
names = ["gather_beta[31]", "gather_beta[63]", "gather_beta[95]", "gather_beta[127]", "gather_data[31]", "gather_data[63]", "gather_data[95]", "gather_data[127]", "gather_data[159]", "gather_data[191]", "gather_data[223]", "gather_data[255]", "gather_data[287]", "gather_data[319]", "gather_data[351]", "gather_data[383]", "gather_data[415]", "gather_data[447]", "gather_data[479]", "gather_data[511]", "gather_data[543]", "gather_data[575]", "gather_data[607]", "gather_data[639]", "gather_data[671]", "gather_data[703]", "gather_data[735]", "gather_data[767]", "gather_data[799]", "gather_data[831]", "gather_data[863]", "gather_data[895]", "gather_data[927]", "gather_data[959]", "gather_data[991]", "gather_data[1023]", "gather_inverse[31]", "gather_inverse[63]"]
reason = "every base value on the gather bus is canonical, below p < 2^31, so bit 31 of each 32-bit word is always 0 and the lane does not read it"
