# Quillwort-RFIB lane partition, hardened once and placed four times at the top
include = "signoff/rfib_lane.limits.toml"
design = "designs/rfib_lane.json"

# Flow work folder and database, as flow/Makefile sets them. CI gives -D
# stage=3_place to judge the placed lane.
[vars]
work = "build/lane/main"
stage = "6_final"

[files]
synth = "$work/results/asap7/rfib_lane/base/1_2_yosys.v"
odb = "$work/results/asap7/rfib_lane/base/$stage.odb"
gds = "$work/results/asap7/rfib_lane/base/6_final.gds"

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

# IR drop: the lane is fed only where the top's M8 straps cross its M7 straps.
# In u_lane2 (R0, 195.16 um up the die) the top's VSS straps fall at y = 9.8 +
# 20k and its VDD straps at y = 19.8 + 20k. The lane's M7 straps of each rail
# repeat every 10.8 um (VSS from x = 2.54, VDD from x = 7.94). We feed those up
# to x = 224 um, which every outline so far has reached, and the list must
# grow with the outline once that is frozen.
[power]
sources.VDD = [
    ["M7", 7.94, 19.8], ["M7", 18.74, 19.8], ["M7", 29.54, 19.8], ["M7", 40.34, 19.8], ["M7", 51.14, 19.8], ["M7", 61.94, 19.8], ["M7", 72.74, 19.8], ["M7", 83.54, 19.8], ["M7", 94.34, 19.8], ["M7", 105.14, 19.8], ["M7", 115.94, 19.8],
    ["M7", 126.74, 19.8], ["M7", 137.54, 19.8], ["M7", 148.34, 19.8], ["M7", 159.14, 19.8], ["M7", 169.94, 19.8], ["M7", 180.74, 19.8], ["M7", 191.54, 19.8], ["M7", 202.34, 19.8], ["M7", 213.14, 19.8], ["M7", 223.94, 19.8],
    ["M7", 7.94, 39.8], ["M7", 18.74, 39.8], ["M7", 29.54, 39.8], ["M7", 40.34, 39.8], ["M7", 51.14, 39.8], ["M7", 61.94, 39.8], ["M7", 72.74, 39.8], ["M7", 83.54, 39.8], ["M7", 94.34, 39.8], ["M7", 105.14, 39.8], ["M7", 115.94, 39.8],
    ["M7", 126.74, 39.8], ["M7", 137.54, 39.8], ["M7", 148.34, 39.8], ["M7", 159.14, 39.8], ["M7", 169.94, 39.8], ["M7", 180.74, 39.8], ["M7", 191.54, 39.8], ["M7", 202.34, 39.8], ["M7", 213.14, 39.8], ["M7", 223.94, 39.8],
    ["M7", 7.94, 59.8], ["M7", 18.74, 59.8], ["M7", 29.54, 59.8], ["M7", 40.34, 59.8], ["M7", 51.14, 59.8], ["M7", 61.94, 59.8], ["M7", 72.74, 59.8], ["M7", 83.54, 59.8], ["M7", 94.34, 59.8], ["M7", 105.14, 59.8], ["M7", 115.94, 59.8],
    ["M7", 126.74, 59.8], ["M7", 137.54, 59.8], ["M7", 148.34, 59.8], ["M7", 159.14, 59.8], ["M7", 169.94, 59.8], ["M7", 180.74, 59.8], ["M7", 191.54, 59.8], ["M7", 202.34, 59.8], ["M7", 213.14, 59.8], ["M7", 223.94, 59.8],
    ["M7", 7.94, 79.8], ["M7", 18.74, 79.8], ["M7", 29.54, 79.8], ["M7", 40.34, 79.8], ["M7", 51.14, 79.8], ["M7", 61.94, 79.8], ["M7", 72.74, 79.8], ["M7", 83.54, 79.8], ["M7", 94.34, 79.8], ["M7", 105.14, 79.8], ["M7", 115.94, 79.8],
    ["M7", 126.74, 79.8], ["M7", 137.54, 79.8], ["M7", 148.34, 79.8], ["M7", 159.14, 79.8], ["M7", 169.94, 79.8], ["M7", 180.74, 79.8], ["M7", 191.54, 79.8], ["M7", 202.34, 79.8], ["M7", 213.14, 79.8], ["M7", 223.94, 79.8],
    ["M7", 7.94, 99.8], ["M7", 18.74, 99.8], ["M7", 29.54, 99.8], ["M7", 40.34, 99.8], ["M7", 51.14, 99.8], ["M7", 61.94, 99.8], ["M7", 72.74, 99.8], ["M7", 83.54, 99.8], ["M7", 94.34, 99.8], ["M7", 105.14, 99.8], ["M7", 115.94, 99.8],
    ["M7", 126.74, 99.8], ["M7", 137.54, 99.8], ["M7", 148.34, 99.8], ["M7", 159.14, 99.8], ["M7", 169.94, 99.8], ["M7", 180.74, 99.8], ["M7", 191.54, 99.8], ["M7", 202.34, 99.8], ["M7", 213.14, 99.8], ["M7", 223.94, 99.8],
    ["M7", 7.94, 119.8], ["M7", 18.74, 119.8], ["M7", 29.54, 119.8], ["M7", 40.34, 119.8], ["M7", 51.14, 119.8], ["M7", 61.94, 119.8], ["M7", 72.74, 119.8], ["M7", 83.54, 119.8], ["M7", 94.34, 119.8], ["M7", 105.14, 119.8], ["M7", 115.94, 119.8],
    ["M7", 126.74, 119.8], ["M7", 137.54, 119.8], ["M7", 148.34, 119.8], ["M7", 159.14, 119.8], ["M7", 169.94, 119.8], ["M7", 180.74, 119.8], ["M7", 191.54, 119.8], ["M7", 202.34, 119.8], ["M7", 213.14, 119.8], ["M7", 223.94, 119.8],
]
sources.VSS = [
    ["M7", 2.54, 9.8], ["M7", 13.34, 9.8], ["M7", 24.14, 9.8], ["M7", 34.94, 9.8], ["M7", 45.74, 9.8], ["M7", 56.54, 9.8], ["M7", 67.34, 9.8], ["M7", 78.14, 9.8], ["M7", 88.94, 9.8], ["M7", 99.74, 9.8], ["M7", 110.54, 9.8],
    ["M7", 121.34, 9.8], ["M7", 132.14, 9.8], ["M7", 142.94, 9.8], ["M7", 153.74, 9.8], ["M7", 164.54, 9.8], ["M7", 175.34, 9.8], ["M7", 186.14, 9.8], ["M7", 196.94, 9.8], ["M7", 207.74, 9.8], ["M7", 218.54, 9.8],
    ["M7", 2.54, 29.8], ["M7", 13.34, 29.8], ["M7", 24.14, 29.8], ["M7", 34.94, 29.8], ["M7", 45.74, 29.8], ["M7", 56.54, 29.8], ["M7", 67.34, 29.8], ["M7", 78.14, 29.8], ["M7", 88.94, 29.8], ["M7", 99.74, 29.8], ["M7", 110.54, 29.8],
    ["M7", 121.34, 29.8], ["M7", 132.14, 29.8], ["M7", 142.94, 29.8], ["M7", 153.74, 29.8], ["M7", 164.54, 29.8], ["M7", 175.34, 29.8], ["M7", 186.14, 29.8], ["M7", 196.94, 29.8], ["M7", 207.74, 29.8], ["M7", 218.54, 29.8],
    ["M7", 2.54, 49.8], ["M7", 13.34, 49.8], ["M7", 24.14, 49.8], ["M7", 34.94, 49.8], ["M7", 45.74, 49.8], ["M7", 56.54, 49.8], ["M7", 67.34, 49.8], ["M7", 78.14, 49.8], ["M7", 88.94, 49.8], ["M7", 99.74, 49.8], ["M7", 110.54, 49.8],
    ["M7", 121.34, 49.8], ["M7", 132.14, 49.8], ["M7", 142.94, 49.8], ["M7", 153.74, 49.8], ["M7", 164.54, 49.8], ["M7", 175.34, 49.8], ["M7", 186.14, 49.8], ["M7", 196.94, 49.8], ["M7", 207.74, 49.8], ["M7", 218.54, 49.8],
    ["M7", 2.54, 69.8], ["M7", 13.34, 69.8], ["M7", 24.14, 69.8], ["M7", 34.94, 69.8], ["M7", 45.74, 69.8], ["M7", 56.54, 69.8], ["M7", 67.34, 69.8], ["M7", 78.14, 69.8], ["M7", 88.94, 69.8], ["M7", 99.74, 69.8], ["M7", 110.54, 69.8],
    ["M7", 121.34, 69.8], ["M7", 132.14, 69.8], ["M7", 142.94, 69.8], ["M7", 153.74, 69.8], ["M7", 164.54, 69.8], ["M7", 175.34, 69.8], ["M7", 186.14, 69.8], ["M7", 196.94, 69.8], ["M7", 207.74, 69.8], ["M7", 218.54, 69.8],
    ["M7", 2.54, 89.8], ["M7", 13.34, 89.8], ["M7", 24.14, 89.8], ["M7", 34.94, 89.8], ["M7", 45.74, 89.8], ["M7", 56.54, 89.8], ["M7", 67.34, 89.8], ["M7", 78.14, 89.8], ["M7", 88.94, 89.8], ["M7", 99.74, 89.8], ["M7", 110.54, 89.8],
    ["M7", 121.34, 89.8], ["M7", 132.14, 89.8], ["M7", 142.94, 89.8], ["M7", 153.74, 89.8], ["M7", 164.54, 89.8], ["M7", 175.34, 89.8], ["M7", 186.14, 89.8], ["M7", 196.94, 89.8], ["M7", 207.74, 89.8], ["M7", 218.54, 89.8],
    ["M7", 2.54, 109.8], ["M7", 13.34, 109.8], ["M7", 24.14, 109.8], ["M7", 34.94, 109.8], ["M7", 45.74, 109.8], ["M7", 56.54, 109.8], ["M7", 67.34, 109.8], ["M7", 78.14, 109.8], ["M7", 88.94, 109.8], ["M7", 99.74, 109.8], ["M7", 110.54, 109.8],
    ["M7", 121.34, 109.8], ["M7", 132.14, 109.8], ["M7", 142.94, 109.8], ["M7", 153.74, 109.8], ["M7", 164.54, 109.8], ["M7", 175.34, 109.8], ["M7", 186.14, 109.8], ["M7", 196.94, 109.8], ["M7", 207.74, 109.8], ["M7", 218.54, 109.8],
    ["M7", 2.54, 129.8], ["M7", 13.34, 129.8], ["M7", 24.14, 129.8], ["M7", 34.94, 129.8], ["M7", 45.74, 129.8], ["M7", 56.54, 129.8], ["M7", 67.34, 129.8], ["M7", 78.14, 129.8], ["M7", 88.94, 129.8], ["M7", 99.74, 129.8], ["M7", 110.54, 129.8],
    ["M7", 121.34, 129.8], ["M7", 132.14, 129.8], ["M7", 142.94, 129.8], ["M7", 153.74, 129.8], ["M7", 164.54, 129.8], ["M7", 175.34, 129.8], ["M7", 186.14, 129.8], ["M7", 196.94, 129.8], ["M7", 207.74, 129.8], ["M7", 218.54, 129.8],
]

[routing]
top_supply_layer = "M7"
