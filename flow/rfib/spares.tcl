# Top spare cells: the channels between the lanes and the south band

source $::env(RFIB_FLOW)/common/spares.tcl

set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]
set core_x1 [expr { [$core xMin] / $units }]
set core_y1 [expr { [$core yMin] / $units }]
set core_x2 [expr { [$core xMax] / $units }]
set core_y2 [expr { [$core yMax] / $units }]

set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rfib_lane" } {
    set box [$inst getBBox]
    lappend lanes [list [expr { [$box xMin] / $units }] [expr { [$box yMin] / $units }] \
      [expr { [$box xMax] / $units }] [expr { [$box yMax] / $units }]]
  }
}
set west_x2 [tcl::mathfunc::min {*}[lmap lane $lanes { lindex $lane 2 }]]
set east_x1 [tcl::mathfunc::max {*}[lmap lane $lanes { lindex $lane 0 }]]
set south_y1 [tcl::mathfunc::min {*}[lmap lane $lanes { lindex $lane 1 }]]
set south_y2 [tcl::mathfunc::min {*}[lmap lane $lanes { lindex $lane 3 }]]
set north_y1 [tcl::mathfunc::max {*}[lmap lane $lanes { lindex $lane 1 }]]

# Clusters stay 5 um off the die edge
set band 5.0

# The gaps between the spectrum buffers hold their read and write logic
set buffers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    set box [$inst getBBox]
    lappend buffers [list [expr { [$box xMin] / $units }] [expr { [$box yMax] / $units }] [expr { [$box xMax] / $units }]]
  }
}
set buffers [lsort -real -index 0 $buffers]
set gaps {}
foreach left [lrange $buffers 0 end-1] right [lrange $buffers 1 end] {
  lappend gaps [list [expr { [lindex $left 2] + 1.0 }] [expr { $core_y1 + $band }] \
    [expr { [lindex $right 0] - 1.0 }] [lindex $left 1]]
}

# Grid points on the keep-out or a spectrum buffer get no cluster, and the
# rows stop 1 um short of every macro.
rfib_spares_insert [list \
  [list [expr { $core_x1 + $band }] $south_y2 [expr { $core_x2 - $band }] $north_y1] \
  [list $west_x2 $south_y1 $east_x1 $south_y2] \
  [list $west_x2 $north_y1 $east_x1 [expr { $core_y2 - $band }]] \
  [list [expr { $core_x1 + $band }] [expr { $core_y1 + $band }] [expr { $core_x2 - $band }] $south_y1] \
  {*}$gaps] \
  $::env(SPARE_PITCH)
