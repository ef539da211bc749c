# Top power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's own M7 straps must stay off the lanes, whose M7 supply straps
# pdngen does not count as obstructions. M7 is blocked over each lane while
# the grid is built, and pdn_post.tcl removes these blockages again so that
# signals can still cross the lanes on M7.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rfib_lane" } {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Standard cells in the channels and the south band
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# Mesh, each rail every 20 um on M8 and M9
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.4 -spacing 7.6 -pitch 20.0 -offset 5.0

# Cuts above M6 are spread out, because pdngen's default via arrays break
# the kit's via spacing rules there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes bring their supplies out as M7 straps. The 1 um halo matches the row
# halo, and also takes in the sliver between the east lanes and the die edge,
# which pdngen cannot fill with M6 straps (PDN-0179).
define_pdn_grid -name lane -voltage_domains CORE -macro -cells rfib_lane -halo {1 1 1 1}
add_pdn_connect -grid lane -layers {M7 M8} -cut_pitch {0.114 0.114}

# Spectrum buffers have M4 supply pins under the top's M5 straps
define_pdn_grid -name buffer -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1 1 1 1}
add_pdn_connect -grid buffer -layers {M4 M5}
