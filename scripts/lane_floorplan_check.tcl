# Placed or routed lane against its floorplan targets, run by lane_floorplan_check.sh

read_db $::env(LANE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set failures 0

proc check { condition message } {
  global failures
  if { $condition } {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc microns { value } {
  global units
  return [expr { $value / $units }]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# Utilization: cells, taps and macros over the core. Filler and decap cells
# (CORE_SPACER) fill the rows after routing and are left out. The clock tree
# and repair buffers count, which adds about two points to the placed figure.
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE_SPACER" } {
    continue
  }
  set instance_area [expr { $instance_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
}
set core_area [expr { ($core_right - $core_left) * ($core_top - $core_bottom) }]
set utilization [expr { 100.0 * $instance_area / $core_area }]
check [expr { abs($utilization - 52.0) <= 3.0 }] \
  [format "utilization %.1f%% (target 52%% within 3 points)" $utilization]

# Macro rows. Sorted west to east, each pair is a mirrored macro and an
# unmirrored one with the bank channel between their pin edges.
proc macro_row { block master_name } {
  set row {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      set box [$inst getBBox]
      lappend row [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] \
        [microns [$box yMax]] [$inst getOrient] [$inst getName]]
    }
  }
  return [lsort -real -index 0 $row]
}

proc check_pairs { row label left right } {
  set orients [lmap macro $row { lindex $macro 4 }]
  set expected [lrepeat [expr { [llength $row] / 2 }] $left $right]
  check [expr { $orients == [concat {*}$expected] }] "$label orientations $orients (facing pairs $left $right)"
  set channels {}
  set backs {}
  for { set i 0 } { $i + 1 < [llength $row] } { incr i } {
    set gap [expr { [lindex $row [expr { $i + 1 }] 0] - [lindex $row $i 2] }]
    if { $i % 2 == 0 } {
      lappend channels [format %.2f $gap]
    } else {
      lappend backs [format %.2f $gap]
    }
  }
  set channels_ok 1
  foreach gap $channels {
    if { $gap < 7.9 || $gap > 8.2 } {
      set channels_ok 0
    }
  }
  check $channels_ok "$label bank channels $channels um (8 um)"
  set backs_ok 1
  foreach gap $backs {
    if { $gap < -0.001 || ($gap > 0.1 && $gap < 14.0) } {
      set backs_ok 0
    }
  }
  check $backs_ok "$label gaps between pairs $backs um (abutted or at least 14 um)"
}

set banks [macro_row $block fakeram_256x128]
check [expr { [llength $banks] == 8 }] "[llength $banks] histogram macros (8)"
set tops [lsort -unique [lmap macro $banks { format %.3f [lindex $macro 3] }]]
check [expr { [llength $tops] == 1 && abs([lindex $tops 0] - $core_top) < 0.6 }] \
  "histogram macros in one row at the north edge, top at $tops (core top [format %.3f $core_top])"
check_pairs $banks "histogram" R180 MX

set states [macro_row $block fakeregfile_128x64]
check [expr { [llength $states] == 4 }] "[llength $states] state macros (4)"
set bottoms [lsort -unique [lmap macro $states { format %.3f [lindex $macro 1] }]]
check [expr { [llength $bottoms] == 1 && abs([lindex $bottoms 0] - $core_bottom) < 0.6 }] \
  "state macros in one row at the south edge, bottom at $bottoms"
set state_east [lindex $states end 2]
check [expr { $state_east < ($core_left + $core_right) / 2 }] \
  [format "state macros at the west end, east edge at %.1f um" $state_east]
check_pairs $states "state" MY R0

# Short rows beside a macro get no taps
set short_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [microns [expr { [$box xMax] - [$box xMin] }]] < 14.0 } {
    lappend short_rows [$row getName]
  }
}
check [expr { [llength $short_rows] == 0 }] "[llength $short_rows] rows shorter than 14 um"

# Signal pins on the west edge, in the southern part next to the crossing,
# on the horizontal layers M4 and M6
set height [microns [expr { [$die yMax] - [$die yMin] }]]
set wrong_side {}
set wrong_layer {}
set highest 0.0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box xMin] != [$die xMin] } {
        lappend wrong_side [$bterm getName]
      }
      if { [lsearch {M4 M6} [[$box getTechLayer] getName]] < 0 } {
        lappend wrong_layer [$bterm getName]
      }
      set highest [expr { max($highest, [microns [$box yMax]]) }]
    }
  }
}
check [expr { $signal_pins > 0 && [llength $wrong_side] == 0 }] \
  "$signal_pins signal pins, [llength $wrong_side] off the west edge"
check [expr { [llength $wrong_layer] == 0 }] "[llength $wrong_layer] signal pins off M4 and M6"
check [expr { $highest <= 0.3 * $height }] \
  [format "signal pins up to y %.1f um (lowest 30%% of %.1f um)" $highest $height]

# Routing layers: signals M2 to M6, supplies on M7 straps as pins
set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check [expr { $top_signal == "M6" }] "highest signal routing layer $top_signal (M6)"
foreach supply {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $supply]
  if { $bterm != "NULL" } {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  check [expr { [llength $layers] > 0 && [lsort -unique $layers] == "M7" }] \
    "$supply pins: [llength $layers] on [lsort -unique $layers] (M7 only)"
}

# Hold cells outside hold repair, and don't-use cells
source [file join [file dirname [info script]] kit_cell_check.tcl]
lassign [rfib_kit_cell_faults $block] hold_misused dont_use_placed
check [expr { [llength $hold_misused] == 0 }] "[llength $hold_misused] hold cells outside hold repair (name not hold*)"
foreach example [lrange $hold_misused 0 2] {
  puts "      example $example"
}
check [expr { [llength $dont_use_placed] == 0 }] "[llength $dont_use_placed] instances of don't-use cells"
foreach example [lrange $dont_use_placed 0 2] {
  puts "      example $example"
}

if { $failures } {
  puts "lane floorplan check: FAIL ($failures)"
  exit 1
}
puts "lane floorplan check: PASS"
