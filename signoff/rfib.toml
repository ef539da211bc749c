# Quillwort-RFIB top level, with the four lanes as hardened blocks
include = "signoff/rfib.limits.toml"
design = "design.json"
patience = 3

# Flow work folders, lane views and database, as flow/Makefile sets them.
# Each can be given with -D.
[vars]
work = "build/top/main"
lane = "build/lane/main"
views = "build/lane_views"
stage = "6_final"

[files]
synth = "$work/results/asap7/rfib/base/1_2_yosys.v"
odb = "$work/results/asap7/rfib/base/$stage.odb"
gds = "$work/results/asap7/rfib/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfib_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfib_shift.sdc"]

# memories: the kit's views, typical only, with our own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# the hardened lane, with views written one corner a session
[[macro]]
name = "rfib_lane"
lef = "$views/rfib_lane.lef"
gds = "$lane/results/asap7/rfib_lane/base/6_final.gds"
lib = { slow = "$views/rfib_lane_slow.lib", typical = "$views/rfib_lane_typical.lib", fast = "$views/rfib_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and chains are stitched by location after global placement"

# clock-domain crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_config_sync.config_valid",
        "u_status_sync.request", "u_status_sync.acknowledge"]
reason = "four-phase request and acknowledge, and the core's configuration-valid level, each into its own bit_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.bank", "u_status_sync.bank"]
reason = "each bank is loaded only while no exchange is open and is held until the far side has acknowledged, which it captures on its synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses reset_sync, so the tester drives each reset straight into its domain and holds it through the shift"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "scan_en, timed on clk, also reaches the ring chain and its clock gate, and the tester changes it only while both clocks are held between shift and capture"

# coverage exclusions
[[coverage.exclude]]
module = "hist_search"
text = ["default: begin"]
reason = "no input leads to one of the four unused state codes, so the default arm that returns to IDLE is never taken"

# IR drop: the die is fed at bump sites, one per rail every 40 um, on the M9
# mesh. The M9 straps of each rail repeat every 20 um (VSS from x = 5, VDD from
# x = 15), and the two rails' bumps are staggered by 10 um in x and 20 um in y.
[power]
sources.VDD = [
    ["M9", 15.0, 10.0], ["M9", 55.0, 10.0], ["M9", 95.0, 10.0], ["M9", 135.0, 10.0], ["M9", 175.0, 10.0], ["M9", 215.0, 10.0], ["M9", 255.0, 10.0], ["M9", 295.0, 10.0], ["M9", 335.0, 10.0], ["M9", 375.0, 10.0], ["M9", 415.0, 10.0], ["M9", 455.0, 10.0],
    ["M9", 15.0, 50.0], ["M9", 55.0, 50.0], ["M9", 95.0, 50.0], ["M9", 135.0, 50.0], ["M9", 175.0, 50.0], ["M9", 215.0, 50.0], ["M9", 255.0, 50.0], ["M9", 295.0, 50.0], ["M9", 335.0, 50.0], ["M9", 375.0, 50.0], ["M9", 415.0, 50.0], ["M9", 455.0, 50.0],
    ["M9", 15.0, 90.0], ["M9", 55.0, 90.0], ["M9", 95.0, 90.0], ["M9", 135.0, 90.0], ["M9", 175.0, 90.0], ["M9", 215.0, 90.0], ["M9", 255.0, 90.0], ["M9", 295.0, 90.0], ["M9", 335.0, 90.0], ["M9", 375.0, 90.0], ["M9", 415.0, 90.0], ["M9", 455.0, 90.0],
    ["M9", 15.0, 130.0], ["M9", 55.0, 130.0], ["M9", 95.0, 130.0], ["M9", 135.0, 130.0], ["M9", 175.0, 130.0], ["M9", 215.0, 130.0], ["M9", 255.0, 130.0], ["M9", 295.0, 130.0], ["M9", 335.0, 130.0], ["M9", 375.0, 130.0], ["M9", 415.0, 130.0], ["M9", 455.0, 130.0],
    ["M9", 15.0, 170.0], ["M9", 55.0, 170.0], ["M9", 95.0, 170.0], ["M9", 135.0, 170.0], ["M9", 175.0, 170.0], ["M9", 215.0, 170.0], ["M9", 255.0, 170.0], ["M9", 295.0, 170.0], ["M9", 335.0, 170.0], ["M9", 375.0, 170.0], ["M9", 415.0, 170.0], ["M9", 455.0, 170.0],
    ["M9", 15.0, 210.0], ["M9", 55.0, 210.0], ["M9", 95.0, 210.0], ["M9", 135.0, 210.0], ["M9", 175.0, 210.0], ["M9", 215.0, 210.0], ["M9", 255.0, 210.0], ["M9", 295.0, 210.0], ["M9", 335.0, 210.0], ["M9", 375.0, 210.0], ["M9", 415.0, 210.0], ["M9", 455.0, 210.0],
    ["M9", 15.0, 250.0], ["M9", 55.0, 250.0], ["M9", 95.0, 250.0], ["M9", 135.0, 250.0], ["M9", 175.0, 250.0], ["M9", 215.0, 250.0], ["M9", 255.0, 250.0], ["M9", 295.0, 250.0], ["M9", 335.0, 250.0], ["M9", 375.0, 250.0], ["M9", 415.0, 250.0], ["M9", 455.0, 250.0],
    ["M9", 15.0, 290.0], ["M9", 55.0, 290.0], ["M9", 95.0, 290.0], ["M9", 135.0, 290.0], ["M9", 175.0, 290.0], ["M9", 215.0, 290.0], ["M9", 255.0, 290.0], ["M9", 295.0, 290.0], ["M9", 335.0, 290.0], ["M9", 375.0, 290.0], ["M9", 415.0, 290.0], ["M9", 455.0, 290.0],
    ["M9", 15.0, 330.0], ["M9", 55.0, 330.0], ["M9", 95.0, 330.0], ["M9", 135.0, 330.0], ["M9", 175.0, 330.0], ["M9", 215.0, 330.0], ["M9", 255.0, 330.0], ["M9", 295.0, 330.0], ["M9", 335.0, 330.0], ["M9", 375.0, 330.0], ["M9", 415.0, 330.0], ["M9", 455.0, 330.0],
]
sources.VSS = [
    ["M9", 25.0, 30.0], ["M9", 65.0, 30.0], ["M9", 105.0, 30.0], ["M9", 145.0, 30.0], ["M9", 185.0, 30.0], ["M9", 225.0, 30.0], ["M9", 265.0, 30.0], ["M9", 305.0, 30.0], ["M9", 345.0, 30.0], ["M9", 385.0, 30.0], ["M9", 425.0, 30.0], ["M9", 465.0, 30.0],
    ["M9", 25.0, 70.0], ["M9", 65.0, 70.0], ["M9", 105.0, 70.0], ["M9", 145.0, 70.0], ["M9", 185.0, 70.0], ["M9", 225.0, 70.0], ["M9", 265.0, 70.0], ["M9", 305.0, 70.0], ["M9", 345.0, 70.0], ["M9", 385.0, 70.0], ["M9", 425.0, 70.0], ["M9", 465.0, 70.0],
    ["M9", 25.0, 110.0], ["M9", 65.0, 110.0], ["M9", 105.0, 110.0], ["M9", 145.0, 110.0], ["M9", 185.0, 110.0], ["M9", 225.0, 110.0], ["M9", 265.0, 110.0], ["M9", 305.0, 110.0], ["M9", 345.0, 110.0], ["M9", 385.0, 110.0], ["M9", 425.0, 110.0], ["M9", 465.0, 110.0],
    ["M9", 25.0, 150.0], ["M9", 65.0, 150.0], ["M9", 105.0, 150.0], ["M9", 145.0, 150.0], ["M9", 185.0, 150.0], ["M9", 225.0, 150.0], ["M9", 265.0, 150.0], ["M9", 305.0, 150.0], ["M9", 345.0, 150.0], ["M9", 385.0, 150.0], ["M9", 425.0, 150.0], ["M9", 465.0, 150.0],
    ["M9", 25.0, 190.0], ["M9", 65.0, 190.0], ["M9", 105.0, 190.0], ["M9", 145.0, 190.0], ["M9", 185.0, 190.0], ["M9", 225.0, 190.0], ["M9", 265.0, 190.0], ["M9", 305.0, 190.0], ["M9", 345.0, 190.0], ["M9", 385.0, 190.0], ["M9", 425.0, 190.0], ["M9", 465.0, 190.0],
    ["M9", 25.0, 230.0], ["M9", 65.0, 230.0], ["M9", 105.0, 230.0], ["M9", 145.0, 230.0], ["M9", 185.0, 230.0], ["M9", 225.0, 230.0], ["M9", 265.0, 230.0], ["M9", 305.0, 230.0], ["M9", 345.0, 230.0], ["M9", 385.0, 230.0], ["M9", 425.0, 230.0], ["M9", 465.0, 230.0],
    ["M9", 25.0, 270.0], ["M9", 65.0, 270.0], ["M9", 105.0, 270.0], ["M9", 145.0, 270.0], ["M9", 185.0, 270.0], ["M9", 225.0, 270.0], ["M9", 265.0, 270.0], ["M9", 305.0, 270.0], ["M9", 345.0, 270.0], ["M9", 385.0, 270.0], ["M9", 425.0, 270.0], ["M9", 465.0, 270.0],
    ["M9", 25.0, 310.0], ["M9", 65.0, 310.0], ["M9", 105.0, 310.0], ["M9", 145.0, 310.0], ["M9", 185.0, 310.0], ["M9", 225.0, 310.0], ["M9", 265.0, 310.0], ["M9", 305.0, 310.0], ["M9", 345.0, 310.0], ["M9", 385.0, 310.0], ["M9", 425.0, 310.0], ["M9", 465.0, 310.0],
]

[routing]
top_supply_layer = "M9"
