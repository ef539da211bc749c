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

# The top die is two lanes and the 12 um channel wide, and two lanes, the
# channel and the 46 um south band high. We choose the lane outline so that
# this comes out 4:3, which needs 6 Wl = 8 Hl + 196 for the lane die, and so
# that the core meets the utilization. With Wl = slope Hl + offset, the core
# (Wl - 2m)(Hl - 2m) gives a quadratic in Hl.
set row_height 0.270
set site_width 0.054
set margin 0.540
set slope [expr { 8.0 / 6.0 }]
set offset [expr { 196.0 / 6.0 }]
set edge_offset [expr { $offset - 2 * $margin }]
set linear_term [expr { $edge_offset - 2 * $slope * $margin }]
set constant_term [expr { -2 * $edge_offset * $margin - $core_area }]
set lane_height [expr { (-$linear_term + sqrt($linear_term * $linear_term - 4 * $slope * $constant_term)) / (2 * $slope) }]

# Rows and sites round the core up
set core_height [expr { ceil(($lane_height - 2 * $margin) / $row_height - 1e-6) * $row_height }]
set core_width [expr { ceil($core_area / $core_height / $site_width) * $site_width }]

set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

set top_width [expr { 2 * $die_width + 12 }]
set top_height [expr { 2 * $die_height + 58 }]
puts [format "Lane outline: macros %.0f um2, cells %.0f um2, core %.2f x %.2f um, die %s" \
  $macro_area $cell_area $core_width $core_height $::env(DIE_AREA)]
puts [format "Lane outline: top die %.1f x %.1f um, aspect %.3f" \
  $top_width $top_height [expr { $top_width / $top_height }]]
