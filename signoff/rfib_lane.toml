# Quillwort-RFIB lane partition, hardened once and placed four times at the top
include = ["signoff/rfib_lane.limits.toml", "signoff/rfib_lane.power.toml"]
design = "designs/rfib_lane.json"

# Release 1.4 is release 1.3's lane with a change in metal. The base flow
# works in work and the ECO in eco, as flow/Makefile sets them. CI gives
# -D eco=WORK -D variant=base -D stage=3_place to judge the placed base lane.
[vars]
work = "build/lane/main"
eco = "build/lane/eco"
variant = "eco"
stage = "6_final"

# The reference is the 1.4 RTL, synthesized on its own (flow lane-synth-rtl)
[files]
synth = "$work/results/asap7/rfib_lane/rtl/1_2_yosys.v"
odb = "$eco/results/asap7/rfib_lane/$variant/$stage.odb"
gds = "$eco/results/asap7/rfib_lane/$variant/6_final.gds"

[frozen]
start = "$work/results/asap7/rfib_lane/base/6_final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.4 changes zero mode in metal alone, with five of the lane's spare cells (eco/rfib_lane_1_4.eco)"

# The 1.4 ECO adds, removes, resizes and moves no cell. Its setup bound
# (1.3's +28.3 ps) is a target to be named if missed, so it is no goal here.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/rfib_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfib_lane_shift.sdc"]

# Port budgets at the lane boundary. The top's scan pins have 4.0 ns, and the
# run down the vertical channel to the lane crossing takes up to 0.5 ns more.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Every other port is registered on both sides. The top gets 400 ps from its
# crossing register to a lane input and 500 ps from a lane output through X+Y
# into its own register.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# memories: the kit's views, typical only, with our own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the lane has no reset synchronizer to bypass, and the port stays so that all lanes and the top share one test interface"

# coverage exclusions
[[coverage.exclude]]
module = "hist_search"
text = ["default: begin"]
reason = "no input leads to one of the four unused state codes, so the default arm that returns to IDLE is never taken"

# IR feed points are generated from the layouts by scripts/ir_sources.py

[routing]
top_supply_layer = "M7"
