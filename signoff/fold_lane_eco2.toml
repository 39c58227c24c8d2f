include = "signoff/fold_lane.limits.toml"
design = "designs/fold_lane.json"

[files]
synth = "build/fold_lane/synth.v"
def = "build/eco2/fold_lane/eco2.def"
gds = "build/eco2/fold_lane/final.gds"

# RELEASED DATABASE
# The ECO starts from the released lane's routed database. It removes hold
# cells and joins their nets, gives SLVT cells the LVT cell of the same
# footprint, and adds repair cells only where timing then misses.
[frozen]
start = "build/fold_lane/route.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
except = ["hold*"]
reason = "the ECO removes the hold cells that the lane's budgeted minimum input delays make needless (ECO 2 note, Stage rules); every other released cell stays in place"

# The lane's constraints of ECO 2, patched from the released ones
[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/fold_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/fold_lane.sdc"]

# PORT BUDGETS
# Each input group's minimum delay is the budget of the ECO 2 constraints,
# the top's earliest arrival less a margin.
[[timing.port]]
name = "gather_data*"
input_ns = [0.025, 0.408]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_beta*"
input_ns = [0.030, 0.408]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_inverse*"
input_ns = [0.020, 0.408]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_tag*"
input_ns = [0.030, 0.408]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_valid"
input_ns = [0.020, 0.408]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_arity8"
input_ns = [0.035, 0.408]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.085, 0.408]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.065, 0.408]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.065, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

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

[[allow]]
what = "unread_input"
names = ["gather_beta[31]", "gather_beta[63]", "gather_beta[95]", "gather_beta[127]", "gather_data[31]", "gather_data[63]", "gather_data[95]", "gather_data[127]", "gather_data[159]", "gather_data[191]", "gather_data[223]", "gather_data[255]", "gather_data[287]", "gather_data[319]", "gather_data[351]", "gather_data[383]", "gather_data[415]", "gather_data[447]", "gather_data[479]", "gather_data[511]", "gather_data[543]", "gather_data[575]", "gather_data[607]", "gather_data[639]", "gather_data[671]", "gather_data[703]", "gather_data[735]", "gather_data[767]", "gather_data[799]", "gather_data[831]", "gather_data[863]", "gather_data[895]", "gather_data[927]", "gather_data[959]", "gather_data[991]", "gather_data[1023]", "gather_inverse[31]", "gather_inverse[63]"]
reason = "every base value on the gather bus is canonical, below p < 2^31, so bit 31 of each 32-bit word is always 0 and the lane does not read it"

# ECO TARGETS
# Bounds from the released layout and the stage's rules; the ECO 2 note
# derives them. The choice removes 1,913 hold cells on the released wires
# and a few more on the joined nets' wires; the repair adds at most one
# cell for each hundred removed.
[[goal]]
figure = "cells_removed"
min = 1913
max = 1950

[[goal]]
figure = "cells_added"
max = 20

# Every released cell is locked in place.
[[goal]]
figure = "cells_moved"
max = 0

# Only SLVT cells off the port paths and the clock nets may take LVT.
[[goal]]
figure = "cells_resized"
max = 5735

# The joined nets and a third more, for the nets freed near the routed pins
# and the repair's nets.
[[goal]]
figure = "nets_rerouted"
max = 2560

# Release 1.1's figures less the estimated recovery, less 30% of it for
# power and 2% for area.
[[goal]]
figure = "power_mw"
max = 11.667

[[goal]]
figure = "cell_area_um2"
max = 5045.3
