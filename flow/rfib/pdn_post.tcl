# Lift the M7 blockages that kept the top's straps off the lanes

set block [ord::get_db_block]
set lane_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rfib_lane" } {
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [[$box getTechLayer] getName] == "M7" && $corners in $lane_boxes } {
    odb::dbObstruction_destroy $obstruction
  }
}

source $::env(RFIB_FLOW)/rfib/spares.tcl
