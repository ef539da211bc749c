# Top after legalization: lane crossings, then repair with the placement margin

# The stock script has just loaded the kit's RC table again
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# A net between the south band and the rest of the top whose pins all lie
# outside the vertical channel can only run straight across a lane. FastRoute
# then keeps it on M3 over the lane, which has no capacity there, and does not
# search as far as the detour (GRT-0116). Such loads are buffered at the foot
# of the vertical channel and again at the crossing, so that every piece of
# the net lies in a channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster rfib_lane]
set channel_x1 [expr { [$lane_master getWidth] / double($dbu) }]
set channel_x2 [expr { $channel_x1 + $::env(RFIB_CHANNEL) }]
set band $::env(RFIB_SOUTH_BAND)
set channel_middle [expr { ($channel_x1 + $channel_x2) / 2 }]
set foot [list $channel_middle [expr { $band - 3.0 }]]
set crossing [list $channel_middle [expr { $band + [$lane_master getHeight] / double($dbu) + $::env(RFIB_CHANNEL) / 2.0 }]]

proc rfib_pin_point { iterm } {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

set crossings {}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  lassign [rfib_pin_point $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if { $iterm == $driver } {
      continue
    }
    lassign [rfib_pin_point $iterm] x y
    if { ($y < $band) == ($driver_y < $band) } {
      continue
    }
    if { ($x >= $channel_x1 && $x <= $channel_x2) || ($driver_x >= $channel_x1 && $driver_x <= $channel_x2) } {
      continue
    }
    lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if { [llength $far] > 0 } {
    lappend crossings [list [$net getName] $far [expr { $driver_y < $band }]]
  }
}

# insert_buffer crashed here (in makeNewInstName), so the buffers are made
# through the database.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set count 0
foreach crossing_net $crossings {
  lassign $crossing_net net_name pins from_band
  set stops [expr { $from_band ? [list $foot $crossing] : [list $crossing $foot] }]
  set net [$block findNet $net_name]
  foreach stop $stops {
    incr count
    set buffer [odb::dbInst_create $block $buffer_master lane_crossing_$count]
    set out_net [odb::dbNet_create $block lane_crossing_net_$count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    foreach pin $pins {
      set slash [string last / $pin]
      set iterm [[$block findInst [string range $pin 0 [expr { $slash - 1 }]]] findITerm [string range $pin [expr { $slash + 1 }] end]]
      $iterm disconnect
      $iterm connect $out_net
    }
    lassign $stop x y
    $buffer setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $buffer setPlacementStatus PLACED
    set net $out_net
  }
  utl::info FLW 742 "Lane crossing: $net_name to [llength $pins] load(s) buffered at the channel foot and crossing"
}
global_connect
detailed_placement
estimate_parasitics -placement

# The stock script sets no don't-use list, and each session starts without
# one, so the repairs below could otherwise pick a hold cell or any kit
# don't-use cell.
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
repair_timing -setup -setup_margin $::env(RFIB_PLACE_SETUP_MARGIN) -repair_tns 100 -verbose
detailed_placement
utl::info FLW 741 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
