# Lane macros by master name: histogram row on the north edge, state row at the west of the south edge

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($units) }]
set core_right [expr { [$core xMax] / double($units) }]
set core_bottom [expr { [$core yMin] / double($units) }]
set core_top [expr { [$core yMax] / double($units) }]

proc lane_macros { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Widths are rounded up to whole sites so that every macro edge lies on the site grid
proc on_grid { value origin step } {
  return [expr { $origin + floor(($value - $origin) / $step + 1e-6) * $step }]
}

proc in_sites { value step } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}

set site_width 0.054
set row_height 0.270
set bank_channel 8.0

# Histogram banks. Bank b (X) and bank b+4 (Y) hold the same lane channels, so
# they form a pair with their pins facing across an 8 um bank channel. The
# left macro of a pair is turned by 180 degrees (R180) to bring its pins to its
# east edge, and the right one is mirrored about x (MX). Both are upside down
# because the clock, address and enables sit at the top of the pin edge: this
# brings them next to the logic band, where a clock buffer can stand within a
# few microns of the clock pin. The read data then comes out at the top.
# The pairs stand back to back at the east end of the row, which leaves the
# spare width at the west end, above the ports, as one block of rows.
set banks [lane_macros $block fakeram_256x128]
if { [llength $banks] != 8 } {
  error "Lane macros: expected 8 fakeram_256x128, found [llength $banks]"
}
set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [in_sites [expr { [$master getWidth] / double($units) }] $site_width]
set bank_height [expr { [$master getHeight] / double($units) }]
set channel_width [in_sites $bank_channel $site_width]
set pair_width [expr { 2 * $bank_width + $channel_width }]
set row_x [on_grid [expr { $core_right - 4 * $pair_width }] $core_left $site_width]
set row_y [on_grid [expr { $core_top - $bank_height }] $core_bottom $row_height]

for { set pair 0 } { $pair < 4 } { incr pair } {
  set left_x [expr { $row_x + $pair * $pair_width }]
  set right_x [expr { $left_x + $bank_width + $channel_width }]
  place_macro -macro_name [lindex $banks $pair] -location [list $left_x $row_y] -orientation R180
  place_macro -macro_name [lindex $banks [expr { $pair + 4 }]] -location [list $right_x $row_y] \
    -orientation MX
}

# State macros, in two facing pairs on the south edge. They start 20 um in from
# the west edge, which keeps the port registers and the M4 pins clear of them.
set states [lane_macros $block fakeregfile_128x64]
if { [llength $states] != 4 } {
  error "Lane macros: expected 4 fakeregfile_128x64, found [llength $states]"
}
set master [[$block findInst [lindex $states 0]] getMaster]
set state_width [in_sites [expr { [$master getWidth] / double($units) }] $site_width]
set state_pair_width [expr { 2 * $state_width + $channel_width }]
set state_x [on_grid [expr { $core_left + 20.0 }] $core_left $site_width]

for { set pair 0 } { $pair < 2 } { incr pair } {
  set left_x [expr { $state_x + $pair * $state_pair_width }]
  set right_x [expr { $left_x + $state_width + $channel_width }]
  place_macro -macro_name [lindex $states [expr { 2 * $pair }]] -location [list $left_x $core_bottom] \
    -orientation MY
  place_macro -macro_name [lindex $states [expr { 2 * $pair + 1 }]] \
    -location [list $right_x $core_bottom] -orientation R0
}

foreach name [concat $banks $states] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Bank logic. Each bank's read register, modify step and write mux are fenced
# in the band under their own pair for global placement, so that the modify
# step ends next to the macro pins and the rest of the lane keeps to the west.
set band_top [expr { $row_y - 2.0 }]
for { set pair 0 } { $pair < 4 } { incr pair } {
  set left_x [expr { $row_x + $pair * $pair_width }]
  set region [odb::dbRegion_create $block bank_pair_$pair]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr { round($left_x * $units) }] [expr { round($core_bottom * $units) }] \
    [expr { round(($left_x + $pair_width) * $units) }] [expr { round($band_top * $units) }]
  set group [odb::dbGroup_create $region bank_pair_$pair]

  foreach bank [list [lindex $banks $pair] [lindex $banks [expr { $pair + 4 }]]] {
    set prefix [string range $bank 0 [expr { [string first u_sram/ $bank] - 1 }]]
    foreach inst [$block getInsts] {
      if { [string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock] } {
        $group addInst $inst
      }
    }
  }
  puts "Lane regions: bank_pair_$pair holds [llength [$group getInsts]] cells"
}
