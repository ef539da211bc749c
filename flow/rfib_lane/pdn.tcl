# Lane power grid: M1/M2 rails, M5/M6 straps over everything, M7 straps as the supply pins
#
# The main run's grid (M5 and M6 at 5.4 um, M7 at 10.8 um) dropped 2.57% in
# sign-off against 1%. Twelve memories draw 87% of the lane's power, and an
# 8.4 um wide state memory sat under one or two M5 straps and one M7 strap of
# each rail. scripts/ir_estimate.tcl on the main run's routed lane, with the
# grid rebuilt and fed at the top's M8 crossings, gave 2.12% / 3.13% (VDD /
# VSS) as built and 0.68% / 0.59% with this grid and the top's M8 every
# 10 um per rail. Denser M5 (runs r2 and r3) left global route congested
# along the bottom of the banks (runs/lane_r2.rst).
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name lane -voltage_domains CORE -pins M7
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# The top's M8 straps land on these. Each rail repeats every 2.7 um, the
# widest M7 of the kit's width table, which leaves the top a little over half
# of M7 for the signals that cross the lane.
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Default V6 arrays put cuts 34 nm apart against a 45 nm rule (V6.S.1-2-3)
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

# State memories: their own M5 straps every 1.08 um per rail on the M4
# supply pins, tied to the M6 straps, and core straps up to 1 um from them.
# With 2 um the core straps stopped short of the row above them, which then
# dropped more than the memories.
define_pdn_grid -name lane_state -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid lane_state -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid lane_state -layers {M4 M5}
add_pdn_connect -grid lane_state -layers {M5 M6}

# Banks take the core M5 straps on their M4 supply pins. Own straps every
# 1.08 um took a third of M5 over the banks, the only vertical layer that the
# bank buses have there, and changed the estimated drop by 0.01%.
define_pdn_grid -name lane_banks -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid lane_banks -layers {M4 M5}
