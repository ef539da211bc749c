# Lane outline from the utilization target, after the scan swap

source $::env(RFIB_FLOW)/common/scan.tcl
rfib_scan_swap {}

# Instance areas by query
set block [ord::get_db_block]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Allow 10% of the mapped cell area for taps, port buffers, repair and the
# clock tree.
set utilization 0.52
set growth 1.10
set core_area [expr { ($macro_area + $growth * $cell_area) / $utilization }]

# The height is fixed by the histogram macro row (84 um) on the 53 um logic
# band, so the utilization sets the width.
set row_height 0.270
set site_width 0.054
set margin 0.540
set core_height [expr { 504 * $row_height }]
set core_width [expr { ceil($core_area / $core_height / $site_width) * $site_width }]

set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

puts [format "Lane outline: macros %.0f um2, cells %.0f um2, core %.2f x %.2f um, die %s" \
  $macro_area $cell_area $core_width $core_height $::env(DIE_AREA)]
