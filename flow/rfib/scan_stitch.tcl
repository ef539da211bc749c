# Top scan chains: 16 and 17 on clk, 18 on ring_clk
source $::env(RFIB_FLOW)/common/scan.tcl

# All scan ports sit at the north mouth of the vertical channel, while the
# top's flops spread over both channels and the south band. We walk the flops
# of a clock once, region by region down the channels (north part of the
# vertical channel, crossing, west and east arms, south part, south band),
# nearest neighbour first within each region. A hop then never crosses a lane:
# the global router put such hops on M3 over the lanes and overflowed. With k
# chains on a clock, chain j runs out over tour positions j, j + 2k and so on,
# and comes back over positions j + k, j + 3k and so on, so both ends of every
# chain lie near the ports. The flop nearest the scan_out pin is moved to the
# very end, so that the output path, which func times at 1 GHz, stays short.

proc rfib_top_port_point { block name } {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc rfib_top_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc rfib_top_region { x y } {
  set channel [expr { $::env(RFIB_CHANNEL) * $::rfib_units }]
  set band [expr { $::env(RFIB_SOUTH_BAND) * $::rfib_units }]
  if { $y < $band } {
    return south
  }
  if { $y >= $band + $::rfib_lane_height + $channel } {
    return north
  }
  if { $y < $band + $::rfib_lane_height } {
    return middle
  }
  if { $x < $::rfib_lane_width } {
    return west
  }
  if { $x > $::rfib_lane_width + $channel } {
    return east
  }
  return crossing
}

proc rfib_top_stitch { chains } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set ::rfib_units $units
  set lane_master [[ord::get_db] findMaster rfib_lane]
  set ::rfib_lane_width [$lane_master getWidth]
  set ::rfib_lane_height [$lane_master getHeight]
  set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

  set clocks {}
  foreach chain $chains {
    lassign $chain index clock
    dict lappend clocks $clock $index
  }

  dict for {clock indices} $clocks {
    set points {}
    foreach cell [all_registers -cells -clock $clock] {
      set inst [sta::sta_to_db_inst $cell]
      if { [string match SDFH* [[$inst getMaster] getName]] } {
        lappend points [list {*}[$inst getLocation] $inst]
      }
    }

    # Nearest-neighbour tour from the first scan input, region by region
    set regions {}
    foreach point $points {
      dict lappend regions [rfib_top_region [lindex $point 0] [lindex $point 1]] $point
    }
    set here [rfib_top_port_point $block "scan_in\[[lindex $indices 0]\]"]
    set tour {}
    foreach region {north crossing west east middle south} {
      if { ![dict exists $regions $region] } {
        continue
      }
      set points [dict get $regions $region]
      while { [llength $points] > 0 } {
        set best 0
        set best_distance [rfib_top_distance $here [lindex $points 0]]
        set position 0
        foreach point $points {
          set distance [rfib_top_distance $here $point]
          if { $distance < $best_distance } {
            set best $position
            set best_distance $distance
          }
          incr position
        }
        set here [lindex $points $best]
        lappend tour $here
        set points [lreplace $points $best $best]
      }
    }

    # Interleave the tour into out and back legs
    set count [llength $indices]
    set step [expr { 2 * $count }]
    set total [llength $tour]
    for { set chain 0 } { $chain < $count } { incr chain } {
      set index [lindex $indices $chain]
      set out_leg {}
      set back_leg {}
      for { set position $chain } { $position < $total } { incr position $step } {
        lappend out_leg [lindex $tour $position]
        set back [expr { $position + $count }]
        if { $back < $total } {
          set back_leg [linsert $back_leg 0 [lindex $tour $back]]
        }
      }
      set order [concat $out_leg $back_leg]

      # Last flop, nearest the scan output
      set exit_point [rfib_top_port_point $block "scan_out\[$index\]"]
      set last 0
      set last_distance [rfib_top_distance $exit_point [lindex $order 0]]
      set position 0
      foreach point $order {
        set distance [rfib_top_distance $exit_point $point]
        if { $distance < $last_distance } {
          set last $position
          set last_distance $distance
        }
        incr position
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

      # Connect
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      set previous_net [$scan_in getNet]
      if { $previous_net == "NULL" } {
        set previous_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous_net
      }
      set length 0
      set previous_point {}
      foreach point $order {
        set inst [lindex $point 2]
        [$inst findITerm SI] connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        if { $previous_net == "NULL" } {
          set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
          [$inst findITerm QN] connect $previous_net
        }
        if { $previous_point != {} } {
          set length [expr { $length + [rfib_top_distance $previous_point $point] }]
        }
        set previous_point $point
      }

      # scan_out leaves its tie cell, which goes once nothing else uses it
      set tie_net [$scan_out getNet]
      if { $tie_net != "NULL" } {
        $scan_out disconnect
        if { [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1 } {
          odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
          odb::dbNet_destroy $tie_net
        }
      }
      rfib_scan_out_buffer $block $scan_out $previous_net

      puts $report [format "chain %2d  clock %-8s  flops %5d  first %s  last %s  length %.0f um  last to port %.1f um" \
        $index $clock [llength $order] [[lindex $order 0 2] getName] [[lindex $order end 2] getName] \
        [expr { $length / double($units) }] [expr { $last_distance / double($units) }]]
    }
  }
  close $report
  puts [exec cat $::env(REPORTS_DIR)/scan_chains.rpt]
}

rfib_top_stitch {{16 clk} {17 clk} {18 ring_clk}}
