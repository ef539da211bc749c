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

# Mesh: each rail every 10 um on M8, which feeds the lanes' M7 straps at
# every crossing, and on M9, which takes the bumps. The top routes no signal
# above M7, so M8 and M9 are free for the grid. Both layers are 2 um wide, the
# deck's maximum (M8.W.5, M9.W.5). With the lanes' 332 mW drawn through the
# mesh, one M9 strap per rail every 20 um (2.4 um wide in run r7) left the
# estimate (scripts/ir_estimate.tcl) near the top's 2% share.
#
# The lanes are fed where the M8 straps cross them, and the lane's own IR
# check is fed at the crossings of one lane (u_lane2). The southern lanes are
# mirrored in y (R180, MX), so all four see the same feed points only if the
# strap centres c satisfy 2c = Y0 + Y1 + H (mod 10) for the lane origins Y0
# (north) and Y1 (south) and the lane height H (design review C4). With both
# rails every 10 um, 5 um apart, c = (Y0 + Y1 + H) / 2 (mod 5) lines up VDD
# with VDD in every lane.
set lane_height {}
set lane_ys {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rfib_lane" } {
    set lane_height [expr { [[$inst getMaster] getHeight] / double([$block getDbUnitsPerMicron]) }]
    lappend lane_ys [expr { [lindex [$inst getLocation] 1] / double([$block getDbUnitsPerMicron]) }]
  }
}
set lane_ys [lsort -unique -real $lane_ys]
if { [llength $lane_ys] != 2 } {
  utl::error FLW 710 "Expected lanes at two heights, found $lane_ys"
}
set core_y1 [expr { [[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron]) }]
set m8_width 2.0
set m8_centre [expr { fmod(([lindex $lane_ys 0] + [lindex $lane_ys 1] + $lane_height) / 2.0, 5.0) }]
set m8_offset [expr { fmod($m8_centre - $core_y1 + 20.0, 5.0) }]
puts [format "Top grid: M8 strap centres every 5 um from %.3f um, lanes at y %s, height %.3f" \
  [expr { $core_y1 + $m8_offset }] $lane_ys $lane_height]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr { 5.0 - $m8_width }] -pitch 10.0 \
  -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 5.0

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
