# Quillwort-RFIB top level, with the four lanes as hardened blocks
include = ["signoff/rfib.limits.toml", "signoff/rfib.power.toml"]
design = "design.json"
patience = 3

# Flow work folders, lane views and database, as flow/Makefile sets them.
# Each can be given with -D.
[vars]
work = "build/top/main"
lane = "build/lane/eco"
views = "build/handoff/rfib_lane"
variant = "base"
stage = "6_final"

[files]
synth = "$work/results/asap7/rfib/base/1_2_yosys.v"
odb = "$work/results/asap7/rfib/$variant/$stage.odb"
gds = "$work/results/asap7/rfib/$variant/6_final.gds"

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
gds = "$lane/results/asap7/rfib_lane/eco/6_final.gds"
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
reason = "each reset reaches only the first flop of its reset_sync, two plain flops in its own domain, whose output every other flop of the domain takes at its D input"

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

# IR feed points are generated from the layouts by scripts/ir_sources.py

[routing]
top_supply_layer = "M9"
