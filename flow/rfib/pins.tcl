# Top pins by edge, at the channel mouths

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster rfib_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set channel $::env(RFIB_CHANNEL)
set band $::env(RFIB_SOUTH_BAND)

# Regions stop 0.2 um short of the lane edges, so that no pin shape overhangs
# the channel.
set inset 0.2

# Input stream, west mouth of the horizontal channel, one pin on each M4
# track. The 130 pins need every track of the mouth, while the pin placer's
# single minimum distance must keep the clock pins at the north mouth two
# tracks apart (their non-default rule doubles the spacing; at one track,
# ring_clk met its neighbour in run r8), so these pins are placed here and
# the placer leaves them.
set channel_y1 [expr {$band + $lane_height + $inset}]
set channel_y2 [expr {$band + $lane_height + $channel - $inset}]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set tracks {}
foreach y [$m4_grid getGridY] {
  if { $y >= $channel_y1 * $dbu && $y <= $channel_y2 * $dbu } {
    lappend tracks $y
  }
}
set inputs {}
foreach bterm [$block getBTerms] {
  if { [string match s_axis_* [$bterm getName]] } {
    lappend inputs [$bterm getName]
  }
}
set inputs [lsort -dictionary $inputs]
if { [llength $tracks] < [llength $inputs] } {
  utl::error FLW 743 "[llength $inputs] input pins but [llength $tracks] M4 tracks in the west mouth"
}
set first [expr { ([llength $tracks] - [llength $inputs]) / 2 }]
foreach name $inputs y [lrange $tracks $first [expr { $first + [llength $inputs] - 1 }]] {
  place_pin -pin_name $name -layer M4 -location [list 0 [expr { $y / double($dbu) }]] -pin_size {0.096 0.024} \
    -force_to_die_boundary
}

# Output stream, east end of the south band
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:$inset-[expr {$band - $inset}]

# Clock, resets, ring and scan, north mouth of the vertical channel
set channel_x1 [expr {$lane_width + $inset}]
set channel_x2 [expr {$lane_width + $channel - $inset}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n ring_* scan_*}] -region top:$channel_x1-$channel_x2

place_pins -hor_layers $::env(RFIB_PIN_LAYERS_H) -ver_layers $::env(RFIB_PIN_LAYERS_V) {*}$::env(RFIB_PIN_ARGS)
