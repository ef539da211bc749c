# Floorplan rules on the placed or routed top
# TOP_ODB=DATABASE openroad -no_init -exit scripts/top_floorplan_check.tcl

set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

if { ![info exists ::env(TOP_ODB)] || ![file readable $::env(TOP_ODB)] } {
  puts "FAIL no readable database in TOP_ODB"
  exit 1
}
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}

# Rules
set channel_limit 12.0
set band_height 46.0
set keepout_size 40.0
set top_signal_layer 7
set lane_orientations {u_lane0 MY u_lane1 R180 u_lane2 R0 u_lane3 MX}

set die [$block getDieArea]
set die_x1 [um [$die xMin]]
set die_y1 [um [$die yMin]]
set die_x2 [um [$die xMax]]
set die_y2 [um [$die yMax]]
set keepout_x1 [expr { ($die_x1 + $die_x2 - $keepout_size) / 2 }]
set keepout_x2 [expr { $keepout_x1 + $keepout_size }]
set keepout_y1 $die_y1
set keepout_y2 [expr { $die_y1 + $keepout_size }]
puts [format "die %.3f x %.3f um, keep-out x %.3f to %.3f, y %.3f to %.3f" \
  [expr { $die_x2 - $die_x1 }] [expr { $die_y2 - $die_y1 }] $keepout_x1 $keepout_x2 $keepout_y1 $keepout_y2]

# Rectangle, 4:3 wide
set aspect [expr { ($die_x2 - $die_x1) / ($die_y2 - $die_y1) }]
puts [format "aspect %.4f" $aspect]
if { abs($aspect / (4.0 / 3.0) - 1.0) > 0.01 } {
  fail [format "die aspect is %.4f, expected 4:3 within 1%%" $aspect]
}

proc overlaps_keepout { x1 y1 x2 y2 } {
  global keepout_x1 keepout_x2 keepout_y1 keepout_y2
  return [expr { $x1 < $keepout_x2 && $x2 > $keepout_x1 && $y1 < $keepout_y2 && $y2 > $keepout_y1 }]
}

# Macros and cells. CI checks the floorplan (2_*.odb) before the cells are
# placed, so unplaced cells fail only in a later database.
set floorplan_only [string match 2_* [file tail $::env(TOP_ODB)]]
set lanes {}
set buffers {}
set cells_in_keepout 0
set unplaced_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$inst isPlaced] } {
    if { [$master isBlock] } {
      fail "macro [$inst getName] is not placed"
    } else {
      lappend unplaced_cells [$inst getName]
    }
    continue
  }
  set box [$inst getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  if { $x1 < $die_x1 - 0.0005 || $y1 < $die_y1 - 0.0005 || $x2 > $die_x2 + 0.0005 || $y2 > $die_y2 + 0.0005 } {
    fail "[$inst getName] reaches outside the die"
  }
  if { [overlaps_keepout $x1 $y1 $x2 $y2] } {
    incr cells_in_keepout
    if { $cells_in_keepout <= 5 } {
      fail "[$inst getName] ([$master getName]) lies in the keep-out"
    }
  }
  if { [$master isBlock] } {
    if { [$inst getOrient] in {R90 R270 MXR90 MYR90} } {
      fail "macro [$inst getName] is turned by 90 degrees ([$inst getOrient])"
    }
    switch [$master getName] {
      rfib_lane { dict set lanes [$inst getName] [list $x1 $y1 $x2 $y2 [$inst getOrient]] }
      fakeram_256x64 { dict set buffers [$inst getName] [list $x1 $y1 $x2 $y2] }
      default { fail "unexpected macro [$inst getName] ([$master getName])" }
    }
  }
}
if { $cells_in_keepout > 5 } {
  fail "$cells_in_keepout instances in the keep-out"
}
if { [llength $unplaced_cells] > 0 } {
  if { $floorplan_only } {
    puts "cells not placed yet: [llength $unplaced_cells]"
  } else {
    fail "[llength $unplaced_cells] cells are not placed, for example [lindex $unplaced_cells 0]"
  }
}

# Lanes: names, orientations, south band and channels
if { [lsort [dict keys $lanes]] != [lsort [dict keys $lane_orientations]] } {
  fail "lanes are [lsort [dict keys $lanes]], expected u_lane0 to u_lane3"
}
dict for {name orientation} $lane_orientations {
  if { [dict exists $lanes $name] && [lindex [dict get $lanes $name] 4] != $orientation } {
    fail "$name is [lindex [dict get $lanes $name] 4], expected $orientation"
  }
}
set lowest_lane $die_y2
dict for {name box} $lanes {
  set lowest_lane [expr { min($lowest_lane, [lindex $box 1]) }]
}
puts [format "south band: %.3f um" [expr { $lowest_lane - $die_y1 }]]
if { abs($lowest_lane - $die_y1 - $band_height) > 0.001 } {
  fail [format "south band is %.3f um high, expected %.1f" [expr { $lowest_lane - $die_y1 }] $band_height]
}

set names [lsort [dict keys $lanes]]
foreach first $names {
  foreach second $names {
    if { [string compare $first $second] >= 0 } {
      continue
    }
    lassign [dict get $lanes $first] ax1 ay1 ax2 ay2
    lassign [dict get $lanes $second] bx1 by1 bx2 by2
    set gap_x [expr { max($bx1 - $ax2, $ax1 - $bx2) }]
    set gap_y [expr { max($by1 - $ay2, $ay1 - $by2) }]
    if { $gap_x < 0 && $gap_y < 0 } {
      fail "$first and $second overlap"
    } elseif { $gap_y < 0 } {
      puts [format "gap %s-%s: %.3f um (vertical channel)" $first $second $gap_x]
      if { $gap_x > $channel_limit + 0.0005 } {
        fail [format "%s and %s are %.3f um apart" $first $second $gap_x]
      }
    } elseif { $gap_x < 0 } {
      puts [format "gap %s-%s: %.3f um (horizontal channel)" $first $second $gap_y]
      if { $gap_y > $channel_limit + 0.0005 } {
        fail [format "%s and %s are %.3f um apart" $first $second $gap_y]
      }
    }
  }
}

# Spectrum buffers in the south band
if { [dict size $buffers] != 3 } {
  fail "[dict size $buffers] spectrum buffers, expected 3"
}
dict for {name box} $buffers {
  lassign $box x1 y1 x2 y2
  if { $y2 > $die_y1 + $band_height } {
    fail "$name reaches above the south band (y $y2)"
  }
}

# Keep-out blockages: placement, and every signal layer
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [um [$box xMin]] <= $keepout_x1 + 0.001 && [um [$box xMax]] >= $keepout_x2 - 0.001 \
    && [um [$box yMin]] <= $keepout_y1 + 0.001 && [um [$box yMax]] >= $keepout_y2 - 0.001 } {
    set placement_blocked 1
  }
}
if { !$placement_blocked } {
  fail "no hard placement blockage covers the keep-out"
}
for { set level 1 } { $level <= $top_signal_layer } { incr level } {
  set layer [$tech findRoutingLayer $level]
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] == $layer && [um [$box xMin]] <= $keepout_x1 + 0.001 && [um [$box xMax]] >= $keepout_x2 - 0.001 \
      && [um [$box yMin]] <= $keepout_y1 + 0.001 && [um [$box yMax]] >= $keepout_y2 - 0.001 } {
      set covered 1
    }
  }
  if { !$covered } {
    fail "no routing blockage covers the keep-out on [$layer getName]"
  }
}

# Signal wires and vias clear of the keep-out
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wire_shapes 0
set wires_in_keepout 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" || $wire == "" } {
    continue
  }
  $path_iterator begin $wire
  while { [$path_iterator getNextPath $path] } {
    while { [$path_iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      incr wire_shapes
      if { [overlaps_keepout [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]] } {
        incr wires_in_keepout
        if { $wires_in_keepout <= 5 } {
          fail "net [$net getName] is routed in the keep-out"
        }
      }
    }
  }
}
puts "signal wire shapes: $wire_shapes, in the keep-out: $wires_in_keepout"

# A routed database without wires would pass the test above unseen
if { [regexp {^(5_[23]_|5_route|6_)} [file tail $::env(TOP_ODB)]] && $wire_shapes == 0 } {
  fail "no signal wires in the routed database"
}

# Routing layer setting
set max_layer [$block getMaxRoutingLayer]
if { $max_layer > $top_signal_layer } {
  fail "signal routing is allowed up to layer $max_layer"
}

# Pins: stream input at the west mouth of the horizontal channel, stream
# output at the east end of the band, the rest at the north mouth of the
# vertical channel
set west_lanes {}
set south_lanes {}
dict for {name box} $lanes {
  lassign $box x1 y1 x2 y2
  if { $x1 - $die_x1 < 0.001 } {
    lappend west_lanes $x2
  }
  if { abs($y1 - $lowest_lane) < 0.001 } {
    lappend south_lanes $y2
  }
}
set vertical_channel [list [tcl::mathfunc::max {*}$west_lanes] [expr { [tcl::mathfunc::max {*}$west_lanes] + $channel_limit }]]
set horizontal_channel [list [tcl::mathfunc::max {*}$south_lanes] [expr { [tcl::mathfunc::max {*}$south_lanes] + $channel_limit }]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    fail "port $name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  foreach pin_box [[lindex $pins 0] getBoxes] {
    set layer [$pin_box getTechLayer]
    if { [$layer getRoutingLevel] > $top_signal_layer } {
      fail "port $name is on [$layer getName]"
    }
  }
  if { [string match s_axis_* $name] } {
    set ok [expr { $x1 - $die_x1 < 0.001 && $y1 >= [lindex $horizontal_channel 0] && $y2 <= [lindex $horizontal_channel 1] }]
    set where "west edge, y [lindex $horizontal_channel 0] to [lindex $horizontal_channel 1]"
  } elseif { [string match m_axis_* $name] } {
    set ok [expr { $die_x2 - $x2 < 0.001 && $y2 <= $die_y1 + $band_height }]
    set where "east edge, y below $band_height"
  } else {
    set ok [expr { $die_y2 - $y2 < 0.001 && $x1 >= [lindex $vertical_channel 0] && $x2 <= [lindex $vertical_channel 1] }]
    set where "north edge, x [lindex $vertical_channel 0] to [lindex $vertical_channel 1]"
  }
  if { !$ok } {
    fail [format "port %s at (%.3f, %.3f), expected on the %s" $name $x1 $y1 $where]
  }
}

# Top scan chains, traced back from each scan_out through scan flops and
# repair buffers. Each must reach its scan_in, and end at the chain's flop
# nearest the scan_out pin. Together they
# hold every scan flop of the top.
proc net_has_port { net name } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] == $name } {
      return 1
    }
  }
  return 0
}

# Chains are stitched after global placement, and legalization then moves
# flops by up to a few microns.
set chain_end_slack 5.0

if { !$floorplan_only } {
  set chained 0
  foreach index {16 17 18} {
    set out_pin [$block findBTerm "scan_out\[$index\]"]
    set out_box [$out_pin getBBox]
    set port_x [expr { ([$out_box xMin] + [$out_box xMax]) / 2 }]
    set port_y [expr { ([$out_box yMin] + [$out_box yMax]) / 2 }]
    set net [$out_pin getNet]
    set members {}
    while { $net != "NULL" } {
      if { [net_has_port $net "scan_in\[$index\]"] } {
        break
      }
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|HB)} $master] } {
        set net [[$inst findITerm A] getNet]
        continue
      }
      if { ![string match SDFH* $master] } {
        break
      }
      if { [llength $members] > 100000 } {
        break
      }
      lappend members $inst
      set net [[$inst findITerm SI] getNet]
    }
    if { $net == "NULL" || ![net_has_port $net "scan_in\[$index\]"] } {
      fail "chain $index does not run from scan_in\[$index\] to scan_out\[$index\] through scan flops"
      continue
    }
    incr chained [llength $members]
    set nearest {}
    set nearest_distance {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set distance [expr { abs($x - $port_x) + abs($y - $port_y) }]
      if { $nearest_distance == {} || $distance < $nearest_distance } {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    lassign [[lindex $members 0] getLocation] x y
    set last_distance [expr { abs($x - $port_x) + abs($y - $port_y) }]
    puts [format "chain %d: %d flops, last %.1f um from scan_out, nearest %.1f um" $index [llength $members] \
      [um $last_distance] [um $nearest_distance]]
    if { [um $last_distance] > [um $nearest_distance] + $chain_end_slack } {
      fail [format "chain %d ends %.1f um from scan_out\[%d\], but one of its flops is %.1f um from it" \
        $index [um $last_distance] $index [um $nearest_distance]]
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      incr scan_flops
    }
  }
  if { $chained != $scan_flops } {
    fail "chains 16 to 18 hold $chained flops, but the top has $scan_flops scan flops"
  }
}

# Ring node just inside the north mouth of the vertical channel
if { !$floorplan_only } {
  set ring_x 0.0
  set ring_y 0.0
  set ring_cells 0
  foreach inst [$block getInsts] {
    if { [string match u_ring_node/* [$inst getName]] } {
      set box [$inst getBBox]
      set ring_x [expr { $ring_x + [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] }]
      set ring_y [expr { $ring_y + [um [expr { ([$box yMin] + [$box yMax]) / 2 }]] }]
      incr ring_cells
    }
  }
  if { $ring_cells > 0 } {
    set ring_x [expr { $ring_x / $ring_cells }]
    set ring_y [expr { $ring_y / $ring_cells }]
    puts [format "ring node: %d cells, centre (%.1f, %.1f)" $ring_cells $ring_x $ring_y]
    if { $ring_x < [lindex $vertical_channel 0] || $ring_x > [lindex $vertical_channel 1] \
      || $ring_y < [lindex $horizontal_channel 1] + ($die_y2 - [lindex $horizontal_channel 1]) / 2 } {
      fail [format "ring node centre (%.1f, %.1f) is not in the north half of the vertical channel" $ring_x $ring_y]
    }
  }
}

# Supply: the M8 mesh lands on each lane's M7 straps
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    fail "no $net_name net"
    continue
  }
  set landings {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [$box getTechVia]
      if { $via == "NULL" } {
        set via [$box getBlockVia]
      }
      if { [[$via getBottomLayer] getName] != "M7" || [[$via getTopLayer] getName] != "M8" } {
        continue
      }
      dict for {name lane} $lanes {
        lassign $lane x1 y1 x2 y2
        set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
        set y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
        if { $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 } {
          dict incr landings $name
        }
      }
    }
  }
  foreach name [lsort [dict keys $lanes]] {
    set count [expr { [dict exists $landings $name] ? [dict get $landings $name] : 0 }]
    puts "$net_name M7-M8 vias on $name: $count"
    if { $count == 0 } {
      fail "the M8 mesh does not land on the $net_name straps of $name"
    }
  }
}

# Hold cells outside hold repair, and don't-use cells
source [file join [file dirname [info script]] kit_cell_check.tcl]
lassign [rfib_kit_cell_faults $block] hold_misused dont_use_placed
puts "hold cells not named hold*: [llength $hold_misused], don't-use cells: [llength $dont_use_placed]"
if { [llength $hold_misused] > 0 } {
  fail "[llength $hold_misused] hold cells outside hold repair, first [lindex $hold_misused 0]"
}
if { [llength $dont_use_placed] > 0 } {
  fail "[llength $dont_use_placed] instances of don't-use cells, first [lindex $dont_use_placed 0]"
}

if { $failures > 0 } {
  puts "top floorplan check: $failures failure(s)"
  exit 1
}
puts "top floorplan check: pass"
exit 0
