# Lane after the clock tree: memory clock buffers, then repair

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Port budgets follow the built tree
set ::clock_tree_built 1
source $::env(LANE_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
report_worst_slack -max

# Leaf nets of the ungated tree: driven by a clock buffer, loading flops, and
# reached from the clock port through buffers only
proc lane_ungated { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [lane_driver $net]
    if { $driver == {} || ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc lane_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return {}
}

proc lane_leaf_nets { block } {
  set leaves {}
  foreach net [$block getNets] {
    set driver [lane_driver $net]
    if { $driver == {} || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] == "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
        incr flops
      }
    }
    if { $flops > 0 && [lane_ungated $net] } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc lane_arrival { net } {
  set driver [lane_driver $net]
  if { $driver == {} } {
    return 0.0
  }
  return [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
}

# The memories need 50 ps of hold on every input at every corner, while their
# inputs had 165 ps of setup to spare after placement. Each facing pair of
# memories therefore gets a clock buffer of its own beside the clock pins, fed
# from the level of the register tree that arrives about 100 ps ahead of the
# flops at SS. That takes most of the hold from the data paths without buffers.
# Clocked registers only: the spare flops' clock pins are tied low.
set arrivals [lsort -real [lmap pin [all_registers -edge_triggered -clock [all_clocks] -clock_pins] {
  get_property $pin arrival_max_rise
}]]
set register_arrival [lindex $arrivals [expr { [llength $arrivals] / 2 }]]
set memory_lead 100.0
set buffer_delay 30.0
set target [expr { $register_arrival - $memory_lead - $buffer_delay }]
puts [format "Lane clock: median register arrival %.1f ps, memory buffers fed at %.1f ps or earlier" \
  $register_arrival $target]

set leaves [lane_leaf_nets $block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set memory_buffers {}
foreach entry $::lane_memory_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

  # A buffer within 20 um that drives one other pin takes this one too. Two
  # memory clock pins (50 fF) keep the slew near 55 ps at SS.
  set buffer {}
  foreach candidate $memory_buffers {
    lassign [$candidate getLocation] x y
    set loads [expr { [llength [[[$candidate findITerm Y] getNet] getITerms]] - 1 }]
    if { $loads < 2 && abs($x - $pin_x) + abs($y - $pin_y) < 20 * $units } {
      set buffer $candidate
    }
  }
  if { $buffer != {} } {
    $iterm connect [[$buffer findITerm Y] getNet]
    continue
  }

  set source {}
  set best_distance {}
  foreach net $leaves {
    lassign [[lane_driver $net] getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best_distance == {} || $distance < $best_distance } {
      set source $net
      set best_distance $distance
    }
  }
  while { [lane_arrival $source] > $target && [lane_driver $source] != {} } {
    set source [[[lane_driver $source] findITerm A] getNet]
  }

  set index [llength $memory_buffers]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend memory_buffers $buffer
  puts [format "Lane clock: clkbuf_memory_%d for %s, fed from %s at %.1f ps" $index $inst_name \
    [$source getName] [lane_arrival $source]]
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach entry $::lane_memory_clock_pins {
  lassign $entry inst_name pin_name
  set pin [get_pins $inst_name/$pin_name]
  puts [format "Lane clock: %s/%s arrival %.1f ps, slew %.1f ps" $inst_name $pin_name \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
report_clock_skew
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Scan chains in clock order, each band one segment
source $::env(RFIB_FLOW)/common/scan.tcl
proc lane_scan_band { inst } {
  return band
}
rfib_scan_restitch {{0 lane_scan_band} {1 lane_scan_band} {2 lane_scan_band} {3 lane_scan_band}}
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/4_2_stitch.odb

# Setup, then hold with the kit's hold cells
repair_design_helper
set ::env(SETUP_SLACK_MARGIN) $::env(LANE_CTS_SETUP_MARGIN)
repair_timing_helper -setup

source $::env(RFIB_FLOW)/common/repair.tcl
rfib_repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) -si_margin $::env(SCAN_HOLD_MARGIN) -verbose
detailed_placement
utl::info FLW 13 "Clock tree stage placement violations [check_placement -verbose]."
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
