# Lane power grid: M1/M2 rails, M5/M6 straps over everything, M7 straps as the supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name lane -voltage_domains CORE -pins M7
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The top's M8 straps land on these, 20 um apart per rail. Each rail repeats
# every 10.8 um, so every M8 strap crosses both rails about twice, and about a
# tenth of M7 is left to the top's signals above the lane.
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Default V6 arrays put cuts 34 nm apart against a 45 nm rule (V6.S.1-2-3)
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

# macros take the M5 straps on their M4 supply pins
define_pdn_grid -name lane_macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid lane_macros -layers {M4 M5}
