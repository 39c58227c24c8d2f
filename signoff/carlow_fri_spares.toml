include = "signoff/carlow_fri.limits.toml"
design = "designs/carlow_fri_eco1.json"

[files]
synth = "build/eco1/synth.v"
def = "build/eco3/carlow_fri/spares.def"
gds = "build/eco3/carlow_fri/spares.gds"

# RELEASED DATABASE
# The tapeout base is release 1.2's top, ECO 1's layout, with spare cells
# in its free sites. Every released cell and connection stays as it was.
[frozen]
start = "build/eco1/eco1.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "spare_* are the spare gates (spare_REGION_GROUP_CELLn) and the tie cells that hold their inputs (spare_REGION_GROUP_tie, on nets spare_REGION_GROUP_low), all new in the stage. The stage also takes fill out and places it again around the spares, which the check leaves out, so the fill is not named"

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

# The ECO 2 lane, with its own sign-off run
[[macro]]
name = "fold_lane"
lef = "build/eco2/fold_lane/views/fold_lane.lef"
gds = "build/eco2/fold_lane/final.gds"
lib = { slow = "build/eco2/fold_lane/views/fold_lane_ss.lib", typical = "build/eco2/fold_lane/views/fold_lane_tt.lib", fast = "build/eco2/fold_lane/views/fold_lane_ff.lib" }
report = "build/signoff/fold_lane_eco2/report.json"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and enters the two-flop reset synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_lane[*].u_lane.scan_in"]
modes = ["func"]
reason = "in mission mode scan_en holds every scan flop of the lanes on its functional input, so nothing reads the lanes' scan inputs; scan_in moves only in shift mode, where it is timed against clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

# Bump feed points on the M9 straps, as flow/carlow_fri/pdn.tcl writes them to
# reports/power_sources.toml for this outline
[power]
sources.VDD = [["M9", 268.740, 12.500], ["M9", 268.740, 18.500], ["M9", 268.740, 56.500], ["M9", 268.740, 62.500], ["M9", 268.740, 68.500], ["M9", 268.740, 106.500], ["M9", 268.740, 112.500], ["M9", 268.740, 118.500], ["M9", 256.240, 12.500], ["M9", 256.240, 18.500], ["M9", 256.240, 56.500], ["M9", 256.240, 62.500], ["M9", 256.240, 68.500], ["M9", 256.240, 106.500], ["M9", 256.240, 112.500], ["M9", 256.240, 118.500], ["M9", 218.740, 6.500], ["M9", 218.740, 12.500], ["M9", 218.740, 18.500], ["M9", 218.740, 56.500], ["M9", 218.740, 62.500], ["M9", 218.740, 68.500], ["M9", 218.740, 106.500], ["M9", 218.740, 112.500], ["M9", 218.740, 118.500], ["M9", 206.240, 6.500], ["M9", 206.240, 12.500], ["M9", 206.240, 18.500], ["M9", 206.240, 56.500], ["M9", 206.240, 62.500], ["M9", 206.240, 68.500], ["M9", 206.240, 106.500], ["M9", 206.240, 112.500], ["M9", 206.240, 118.500], ["M9", 168.740, 6.500], ["M9", 168.740, 12.500], ["M9", 168.740, 18.500], ["M9", 168.740, 56.500], ["M9", 168.740, 62.500], ["M9", 168.740, 68.500], ["M9", 168.740, 106.500], ["M9", 168.740, 112.500], ["M9", 168.740, 118.500], ["M9", 168.740, 156.500], ["M9", 168.740, 162.500], ["M9", 168.740, 168.500], ["M9", 168.740, 206.500], ["M9", 168.740, 212.500], ["M9", 168.740, 218.500], ["M9", 168.740, 256.500], ["M9", 168.740, 262.500], ["M9", 168.740, 268.500], ["M9", 156.240, 6.500], ["M9", 156.240, 12.500], ["M9", 156.240, 18.500], ["M9", 156.240, 56.500], ["M9", 156.240, 62.500], ["M9", 156.240, 68.500], ["M9", 156.240, 106.500], ["M9", 156.240, 112.500], ["M9", 156.240, 118.500], ["M9", 156.240, 156.500], ["M9", 156.240, 162.500], ["M9", 156.240, 168.500], ["M9", 156.240, 206.500], ["M9", 156.240, 212.500], ["M9", 156.240, 218.500], ["M9", 156.240, 256.500], ["M9", 156.240, 262.500], ["M9", 156.240, 268.500], ["M9", 118.740, 12.500], ["M9", 118.740, 18.500], ["M9", 118.740, 56.500], ["M9", 118.740, 62.500], ["M9", 118.740, 68.500], ["M9", 118.740, 106.500], ["M9", 118.740, 112.500], ["M9", 118.740, 118.500], ["M9", 118.740, 156.500], ["M9", 118.740, 162.500], ["M9", 118.740, 168.500], ["M9", 118.740, 206.500], ["M9", 118.740, 212.500], ["M9", 118.740, 218.500], ["M9", 118.740, 256.500], ["M9", 118.740, 262.500], ["M9", 118.740, 268.500], ["M9", 106.240, 6.500], ["M9", 106.240, 12.500], ["M9", 106.240, 18.500], ["M9", 106.240, 56.500], ["M9", 106.240, 62.500], ["M9", 106.240, 68.500], ["M9", 106.240, 106.500], ["M9", 106.240, 112.500], ["M9", 106.240, 118.500], ["M9", 106.240, 156.500], ["M9", 106.240, 162.500], ["M9", 106.240, 168.500], ["M9", 106.240, 206.500], ["M9", 106.240, 212.500], ["M9", 106.240, 218.500], ["M9", 106.240, 256.500], ["M9", 106.240, 262.500], ["M9", 106.240, 268.500], ["M9", 68.740, 6.500], ["M9", 68.740, 12.500], ["M9", 68.740, 18.500], ["M9", 68.740, 56.500], ["M9", 68.740, 62.500], ["M9", 68.740, 68.500], ["M9", 68.740, 106.500], ["M9", 68.740, 112.500], ["M9", 68.740, 118.500], ["M9", 68.740, 156.500], ["M9", 68.740, 162.500], ["M9", 68.740, 168.500], ["M9", 68.740, 206.500], ["M9", 68.740, 212.500], ["M9", 68.740, 218.500], ["M9", 68.740, 256.500], ["M9", 68.740, 262.500], ["M9", 68.740, 268.500], ["M9", 56.240, 6.500], ["M9", 56.240, 12.500], ["M9", 56.240, 18.500], ["M9", 56.240, 56.500], ["M9", 56.240, 62.500], ["M9", 56.240, 68.500], ["M9", 56.240, 106.500], ["M9", 56.240, 112.500], ["M9", 56.240, 118.500], ["M9", 56.240, 156.500], ["M9", 56.240, 162.500], ["M9", 56.240, 168.500], ["M9", 56.240, 206.500], ["M9", 56.240, 212.500], ["M9", 56.240, 218.500], ["M9", 56.240, 256.500], ["M9", 56.240, 262.500], ["M9", 56.240, 268.500], ["M9", 18.740, 12.500], ["M9", 18.740, 18.500], ["M9", 18.740, 56.500], ["M9", 18.740, 62.500], ["M9", 18.740, 68.500], ["M9", 18.740, 106.500], ["M9", 18.740, 112.500], ["M9", 18.740, 118.500], ["M9", 18.740, 156.500], ["M9", 18.740, 162.500], ["M9", 18.740, 168.500], ["M9", 18.740, 206.500], ["M9", 18.740, 212.500], ["M9", 18.740, 218.500], ["M9", 18.740, 256.500], ["M9", 18.740, 262.500], ["M9", 18.740, 268.500], ["M9", 6.240, 12.500], ["M9", 6.240, 18.500], ["M9", 6.240, 56.500], ["M9", 6.240, 62.500], ["M9", 6.240, 68.500], ["M9", 6.240, 106.500], ["M9", 6.240, 112.500], ["M9", 6.240, 118.500], ["M9", 6.240, 156.500], ["M9", 6.240, 162.500], ["M9", 6.240, 168.500], ["M9", 6.240, 206.500], ["M9", 6.240, 212.500], ["M9", 6.240, 218.500], ["M9", 6.240, 256.500], ["M9", 6.240, 262.500], ["M9", 6.240, 268.500]]
sources.VSS = [["M9", 290.540, 31.500], ["M9", 290.540, 37.500], ["M9", 290.540, 43.500], ["M9", 290.540, 81.500], ["M9", 290.540, 87.500], ["M9", 290.540, 93.500], ["M9", 290.540, 131.500], ["M9", 278.040, 31.500], ["M9", 278.040, 37.500], ["M9", 278.040, 43.500], ["M9", 278.040, 81.500], ["M9", 278.040, 87.500], ["M9", 278.040, 93.500], ["M9", 278.040, 131.500], ["M9", 240.540, 93.500], ["M9", 240.540, 131.500], ["M9", 228.040, 31.500], ["M9", 228.040, 37.500], ["M9", 228.040, 43.500], ["M9", 228.040, 81.500], ["M9", 228.040, 87.500], ["M9", 228.040, 93.500], ["M9", 228.040, 131.500], ["M9", 190.540, 31.500], ["M9", 190.540, 37.500], ["M9", 190.540, 43.500], ["M9", 190.540, 81.500], ["M9", 190.540, 87.500], ["M9", 190.540, 93.500], ["M9", 190.540, 131.500], ["M9", 190.540, 137.500], ["M9", 190.540, 143.500], ["M9", 190.540, 181.500], ["M9", 190.540, 187.500], ["M9", 190.540, 193.500], ["M9", 190.540, 231.500], ["M9", 190.540, 237.500], ["M9", 190.540, 243.500], ["M9", 178.040, 31.500], ["M9", 178.040, 37.500], ["M9", 178.040, 43.500], ["M9", 178.040, 81.500], ["M9", 178.040, 87.500], ["M9", 178.040, 93.500], ["M9", 178.040, 131.500], ["M9", 178.040, 137.500], ["M9", 178.040, 143.500], ["M9", 178.040, 181.500], ["M9", 178.040, 187.500], ["M9", 178.040, 193.500], ["M9", 178.040, 231.500], ["M9", 178.040, 237.500], ["M9", 178.040, 243.500], ["M9", 140.540, 31.500], ["M9", 140.540, 37.500], ["M9", 140.540, 43.500], ["M9", 140.540, 81.500], ["M9", 140.540, 87.500], ["M9", 140.540, 93.500], ["M9", 140.540, 131.500], ["M9", 140.540, 137.500], ["M9", 140.540, 143.500], ["M9", 140.540, 181.500], ["M9", 140.540, 187.500], ["M9", 140.540, 193.500], ["M9", 140.540, 231.500], ["M9", 140.540, 237.500], ["M9", 140.540, 243.500], ["M9", 128.040, 31.500], ["M9", 128.040, 37.500], ["M9", 128.040, 43.500], ["M9", 128.040, 81.500], ["M9", 128.040, 87.500], ["M9", 128.040, 93.500], ["M9", 128.040, 131.500], ["M9", 128.040, 137.500], ["M9", 128.040, 143.500], ["M9", 128.040, 181.500], ["M9", 128.040, 187.500], ["M9", 128.040, 193.500], ["M9", 128.040, 231.500], ["M9", 128.040, 237.500], ["M9", 128.040, 243.500], ["M9", 90.540, 31.500], ["M9", 90.540, 37.500], ["M9", 90.540, 43.500], ["M9", 90.540, 81.500], ["M9", 90.540, 87.500], ["M9", 90.540, 93.500], ["M9", 90.540, 131.500], ["M9", 90.540, 137.500], ["M9", 90.540, 143.500], ["M9", 90.540, 181.500], ["M9", 90.540, 187.500], ["M9", 90.540, 193.500], ["M9", 90.540, 231.500], ["M9", 90.540, 237.500], ["M9", 90.540, 243.500], ["M9", 78.040, 31.500], ["M9", 78.040, 37.500], ["M9", 78.040, 43.500], ["M9", 78.040, 81.500], ["M9", 78.040, 87.500], ["M9", 78.040, 93.500], ["M9", 78.040, 131.500], ["M9", 78.040, 137.500], ["M9", 78.040, 143.500], ["M9", 78.040, 181.500], ["M9", 78.040, 187.500], ["M9", 78.040, 193.500], ["M9", 78.040, 231.500], ["M9", 78.040, 237.500], ["M9", 78.040, 243.500], ["M9", 40.540, 31.500], ["M9", 40.540, 37.500], ["M9", 40.540, 43.500], ["M9", 40.540, 81.500], ["M9", 40.540, 87.500], ["M9", 40.540, 93.500], ["M9", 40.540, 131.500], ["M9", 40.540, 137.500], ["M9", 40.540, 143.500], ["M9", 40.540, 181.500], ["M9", 40.540, 187.500], ["M9", 40.540, 193.500], ["M9", 40.540, 231.500], ["M9", 40.540, 237.500], ["M9", 40.540, 243.500], ["M9", 28.040, 31.500], ["M9", 28.040, 37.500], ["M9", 28.040, 43.500], ["M9", 28.040, 81.500], ["M9", 28.040, 87.500], ["M9", 28.040, 93.500], ["M9", 28.040, 131.500], ["M9", 28.040, 137.500], ["M9", 28.040, 143.500], ["M9", 28.040, 181.500], ["M9", 28.040, 187.500], ["M9", 28.040, 193.500], ["M9", 28.040, 231.500], ["M9", 28.040, 237.500], ["M9", 28.040, 243.500]]

# ECO TARGETS
# Release 1.2's timing and IR drop at sign-off (runs 82 and 83): setup and
# hold within 1 ps, IR drop within 0.05 points. The stage adds the spare
# gates and their tie cells, and nothing else changes (ECO 3 note, Targets).
[[goal]]
figure = "setup_slack_ns"
min = 0.004331
max = 0.006331

[[goal]]
figure = "hold_slack_ns"
min = 0.006721
max = 0.008721

[[goal]]
figure = "ir_drop_pct"
max = 2.348

[[goal]]
figure = "router_violations"
max = 0

# 23 groups of 16 spares and a tie cell each
[[goal]]
figure = "cells_added"
min = 391
max = 391

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 23 tie nets, and as many again for the neighbours that the held-wire
# route may take up beside their pins
[[goal]]
figure = "nets_rerouted"
max = 46
