# Top scan chains: 16 and 17 on clk, 18 on ring_clk
source $::env(RFIB_FLOW)/common/scan.tcl
source $::env(RFIB_FLOW)/rfib/scan_regions.tcl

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

# Position and distance of the point nearest to here, the first one on a tie
proc rfib_top_nearest { here points } {
  set best 0
  set best_distance [rfib_distance $here [lindex $points 0]]
  set position 0
  foreach point $points {
    set distance [rfib_distance $here $point]
    if { $distance < $best_distance } {
      set best $position
      set best_distance $distance
    }
    incr position
  }
  return [list $best $best_distance]
}

proc rfib_top_stitch { chains } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  rfib_top_region_setup
  set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

  dict for {clock indices} [rfib_scan_clocks $chains] {
    # Nearest-neighbour tour from the first scan input, region by region
    set regions {}
    foreach point [rfib_scan_points $clock] {
      dict lappend regions [rfib_top_region [lindex $point 0] [lindex $point 1]] $point
    }
    set here [rfib_port_center $block "scan_in\[[lindex $indices 0]\]"]
    set tour {}
    foreach region {north crossing west east middle south} {
      if { ![dict exists $regions $region] } {
        continue
      }
      set points [dict get $regions $region]
      while { [llength $points] > 0 } {
        set best [lindex [rfib_top_nearest $here $points] 0]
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
      set exit_point [rfib_port_center $block "scan_out\[$index\]"]
      lassign [rfib_top_nearest $exit_point $order] last last_distance
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

      set length [rfib_scan_connect $block $index $order]
      puts $report [format "chain %2d  clock %-8s  flops %5d  first %s  last %s  length %.0f um  last to port %.1f um" \
        $index $clock [llength $order] [[lindex $order 0 2] getName] [[lindex $order end 2] getName] \
        [expr { $length / double($units) }] [expr { $last_distance / double($units) }]]
    }
  }
  close $report
  puts [exec cat $::env(REPORTS_DIR)/scan_chains.rpt]
}

rfib_top_stitch {{16 clk} {17 clk} {18 ring_clk}}
