# Top floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set die [$block getDieArea]
set die_x2 [expr {[$die xMax] / double($dbu)}]
set die_y2 [expr {[$die yMax] / double($dbu)}]
set channel $::env(RFIB_CHANNEL)
set band $::env(RFIB_SOUTH_BAND)

# Hardened lanes
set lanes {}
set buffers {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rfib_lane { dict set lanes [$inst getName] $inst }
    fakeram_256x64 { dict set buffers [$inst getName] $inst }
  }
}
if { [dict size $lanes] != 4 || [dict size $buffers] != 3 } {
  utl::error FLW 701 "Expected 4 lanes and 3 spectrum buffers, found [dict size $lanes] and [dict size $buffers]"
}

set lane_master [[lindex [dict values $lanes] 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set east_x [expr {$lane_width + $channel}]
set north_y [expr {$band + $lane_height + $channel}]
set spare_x [expr {$die_x2 - $east_x - $lane_width}]
set spare_y [expr {$die_y2 - $north_y - $lane_height}]
if { $spare_x < 0 || $spare_x > 0.3 || $spare_y < 0 || $spare_y > 0.3 } {
  utl::error FLW 702 "Die up to ($die_x2, $die_y2) does not match lanes of $lane_width x $lane_height"
}

# Each lane is mirrored so that its west-edge pins end up at the channel
# crossing. The lanes are placed through the database, because the rows stop
# a few nanometres short of the outer lane edges (12 um is no whole number of
# sites) and place_macro refuses a macro outside the core (MPL-0034).
set lane_places [dict create \
  u_lane1 [list 0 $band R180] \
  u_lane3 [list $east_x $band MX] \
  u_lane0 [list 0 $north_y MY] \
  u_lane2 [list $east_x $north_y R0]]
dict for {name place} $lane_places {
  lassign $place x y orientation
  set inst [dict get $lanes $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Keep-out for the process monitor, centred on the south edge
set keepout_size 40.0
set die_width [expr {[$die dx] / double($dbu)}]
set keepout_x1 [expr {($die_width - $keepout_size) / 2}]
set keepout_x2 [expr {$keepout_x1 + $keepout_size}]
set keepout_y2 $keepout_size

# Spectrum buffers east of the keep-out, on the output side. Each keeps its
# pins on the west edge with a 10 um access channel in front of them.
set buffer_gap 10.0
set x [expr {$keepout_x2 + $buffer_gap}]
foreach name [lsort -dictionary [dict keys $buffers]] {
  set inst [dict get $buffers $name]
  place_macro -macro_name $name -location [list $x $core_y1] -orientation R0
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $buffer_gap}]
}

# Keep-out blockages, for cells and for every layer below the M8 and M9
# supply mesh
set box [list [expr {round($keepout_x1 * $dbu)}] 0 [expr {round($keepout_x2 * $dbu)}] [expr {round($keepout_y2 * $dbu)}]]
odb::dbBlockage_create $block {*}$box
set mesh_level [[$tech findLayer M8] getRoutingLevel]
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] < $mesh_level } {
    odb::dbObstruction_create $block $layer {*}$box
  }
}

# Rows are cut out of the keep-out, so that no tap or rail lands in it.
lassign $box box_x1 box_y1 box_x2 box_y2
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if { [$row_box yMin] >= $box_y2 || [$row_box yMax] <= $box_y1 } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orientation [$row getOrient]
  set row_x1 [$row_box xMin]
  set row_x2 [$row_box xMax]
  set row_y [$row_box yMin]
  odb::dbRow_destroy $row
  set left_sites [expr {($box_x1 - $row_x1) / $site_width}]
  set right_start [expr {$row_x1 + (($box_x2 - $row_x1 + $site_width - 1) / $site_width) * $site_width}]
  set right_sites [expr {($row_x2 - $right_start) / $site_width}]
  if { $left_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orientation HORIZONTAL $left_sites $site_width
  }
  if { $right_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $right_start $row_y $orientation HORIZONTAL $right_sites $site_width
  }
}
