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

# Input stream, west mouth of the horizontal channel
set channel_y1 [expr {$band + $lane_height + $inset}]
set channel_y2 [expr {$band + $lane_height + $channel - $inset}]
set_io_pin_constraint -pin_names [get_ports s_axis_*] -region left:$channel_y1-$channel_y2

# Output stream, east end of the south band
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:$inset-[expr {$band - $inset}]

# Clock, resets, ring and scan, north mouth of the vertical channel
set channel_x1 [expr {$lane_width + $inset}]
set channel_x2 [expr {$lane_width + $channel - $inset}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n ring_* scan_*}] -region top:$channel_x1-$channel_x2

place_pins -hor_layers $::env(RFIB_PIN_LAYERS_H) -ver_layers $::env(RFIB_PIN_LAYERS_V) {*}$::env(RFIB_PIN_ARGS)
