# Top after global placement: ring node to the north mouth, then scan chains

# The ring node talks to the ring ports at the north mouth of the vertical
# channel, but its many wires to config_sync and status_sync pull it to the
# channel crossing, where the core logic needs the room. An inclusive region
# made the global placer diverge (GPL-0307), so we move its cells here instead,
# keeping their arrangement, into a box near the top of the vertical channel
# that they fill to a third. Filled to half and right under the ports, the box
# left 22 wires of overflow there in a trial global route (CUGR). The legalizer
# then settles the cells, and the 100 MHz paths to the crossing have time to
# spare.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lane_master [[ord::get_db] findMaster rfib_lane]
set channel_x1 [$lane_master getWidth]
set channel_x2 [expr { $channel_x1 + round($::env(RFIB_CHANNEL) * $units) }]

set ring_cells {}
set ring_area 0.0
foreach inst [$block getInsts] {
  if { [string match u_ring_node/* [$inst getName]] } {
    lappend ring_cells $inst
    set master [$inst getMaster]
    set ring_area [expr { $ring_area + [$master getWidth] * double([$master getHeight]) }]
  }
}
set box_height [expr { round(3.0 * $ring_area / ($channel_x2 - $channel_x1)) }]
set box_y2 [expr { [$core yMax] - round(4.0 * $units) }]
set box_y1 [expr { $box_y2 - $box_height }]

set x1 1e12
set x2 0
set y1 1e12
set y2 0
foreach inst $ring_cells {
  lassign [$inst getLocation] x y
  set x1 [expr { min($x1, $x) }]
  set x2 [expr { max($x2, $x) }]
  set y1 [expr { min($y1, $y) }]
  set y2 [expr { max($y2, $y) }]
}
set usable_width [expr { $channel_x2 - $channel_x1 - round(2.0 * $units) }]
foreach inst $ring_cells {
  lassign [$inst getLocation] x y
  set new_x [expr { $channel_x1 + round(($x - $x1) * $usable_width / double(max(1, $x2 - $x1))) }]
  set new_y [expr { $box_y1 + round(($y - $y1) * $box_height / double(max(1, $y2 - $y1))) }]
  $inst setLocation $new_x $new_y
}
utl::info FLW 721 [format "Ring node: %d cells, %.0f um2, moved into x %.1f-%.1f y %.1f-%.1f" \
  [llength $ring_cells] [expr { $ring_area / $units / $units }] \
  [expr { $channel_x1 / double($units) }] [expr { $channel_x2 / double($units) }] \
  [expr { $box_y1 / double($units) }] [expr { $box_y2 / double($units) }]]

source $::env(RFIB_FLOW)/rfib/scan_stitch.tcl

# Lane scan outputs
# Each lane's scan_out pin drove about 130 um of channel wire to the output
# buffer at the north mouth, which then took 176 ps on an 87 ps edge in
# release 1.2, the worst func path at SS. In trial t6 a buffer at the lane
# pin left 73 ps of wire and a 226 ps edge at the output buffer, so the
# buffer goes halfway along the wire, as a repeater.
estimate_parasitics -placement
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rfib_lane" } {
    lappend lanes [$inst getName]
  }
}
set repeaters {}
foreach lane [lsort $lanes] {
  set inst [$block findInst $lane]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { ![string match scan_out* $pin] || $net == "NULL" } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach load [$net getITerms] {
      if { [$load getInst] != $inst } {
        lassign [[$load getInst] getLocation] load_x load_y
        set x [expr { ($x + $load_x) / 2 }]
        set y [expr { ($y + $load_y) / 2 }]
        break
      }
    }
    regexp {\[(\d+)\]} $pin -> bit
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$net getName]] \
      -location [list [expr { $x / double($units) }] [expr { $y / double($units) }]] \
      -buffer_name ${lane}_scan_out_${bit}_buf -net_name ${lane}_scan_out_${bit}
    foreach load [[$iterm getNet] getITerms] {
      if { [$load getInst] != $inst } {
        lappend repeaters [$load getInst]
      }
    }
  }
}

# Kept through repair, which could remove them, once they have supplies,
# since global_connect passes over don't-touch cells
global_connect
foreach repeater $repeaters {
  $repeater setDoNotTouch 1
}
