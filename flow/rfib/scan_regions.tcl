# Regions of the top's channels, for the scan chains

proc rfib_top_region_setup { } {
  set ::rfib_units [[ord::get_db_block] getDbUnitsPerMicron]
  set lane_master [[ord::get_db] findMaster rfib_lane]
  set ::rfib_lane_width [$lane_master getWidth]
  set ::rfib_lane_height [$lane_master getHeight]
}

proc rfib_top_region { x y } {
  set channel [expr { $::env(RFIB_CHANNEL) * $::rfib_units }]
  set band [expr { $::env(RFIB_SOUTH_BAND) * $::rfib_units }]
  if { $y < $band } {
    return south
  }
  if { $y >= $band + $::rfib_lane_height + $channel } {
    return north
  }
  if { $y < $band + $::rfib_lane_height } {
    return middle
  }
  if { $x < $::rfib_lane_width } {
    return west
  }
  if { $x > $::rfib_lane_width + $channel } {
    return east
  }
  return crossing
}
