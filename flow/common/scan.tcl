# Scan flop swap and chain stitching, shared by both levels

# Swap every DFFHQN for the SDFH of the same drive and flavor, with SE on
# scan_en and SI left open until stitching. scan_replace fails on ASAP7, and
# SDFH keeps the QN output, so the function is unchanged.
proc rfib_scan_swap { exclude_patterns } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_port [$block findBTerm scan_en]
  set scan_enable [$scan_port getNet]
  if { $scan_enable == "NULL" } {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
  }

  set flops {}
  foreach inst [$block getInsts] {
    if { [regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }

  set swapped 0
  set kept 0
  foreach inst $flops {
    set name [$inst getName]
    if { [rfib_name_matches $exclude_patterns $name] } {
      incr kept
      continue
    }

    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }

  # anything sequential that is left has no scan twin
  set others 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(DFF|DHL|DLL)} $master] } {
      if { ![rfib_name_matches $exclude_patterns [$inst getName]] } {
        puts "Warning: [$inst getName] ($master) has no scan twin"
        incr others
      }
    }
  }
  puts "Scan swap: $swapped flops swapped, $kept excluded, $others without a scan twin"
}

# Drive a scan output port through a buffer next to its pin, so that the last
# flop of the chain meets no port directly (sign-off's port_buffers).
proc rfib_scan_out_buffer { block scan_out chain_net } {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set name "[string map {[ _ ] _} [$scan_out getName]]buf"
  set buffer [odb::dbInst_create $block $master $name]
  set port_net [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net

  # Put it at the pin, inside the core; detailed placement legalizes it
  set core [$block getCoreArea]
  set box [$scan_out getBBox]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin])) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc rfib_name_matches { patterns name } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Chain indices of each clock, from a list of {port_index clock} pairs
proc rfib_scan_clocks { chains } {
  set clocks {}
  foreach chain $chains {
    lassign $chain index clock
    dict lappend clocks $clock $index
  }
  return $clocks
}

# Scan flops of a clock as {x y inst} points
proc rfib_scan_points { clock } {
  set points {}
  foreach cell [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend points [list {*}[$inst getLocation] $inst]
    }
  }
  return $points
}

proc rfib_port_center { block name } {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc rfib_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Connect scan_in[index] through the flops of order, a list of {x y inst}
# points, to a buffer at scan_out[index], and return the chain length in
# database units
proc rfib_scan_connect { block index order } {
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
      set length [expr { $length + [rfib_distance $previous_point $point] }]
    }
    set previous_point $point
  }

  # Take scan_out off its tie net, and drop the tie cell once nothing is left on it
  set tie_net [$scan_out getNet]
  if { $tie_net != "NULL" } {
    $scan_out disconnect
    if { [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1 } {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  rfib_scan_out_buffer $block $scan_out $previous_net
  return $length
}

# Stitch the scan flops of each clock into the chains given as a list of
# {port_index clock} pairs. The flops of a clock are cut into bands parallel
# to the edge that holds the scan ports, and each chain runs out along one
# half of its band and back along the other, so that it starts and ends near
# its ports.
proc rfib_scan_stitch { chains } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

  dict for {clock indices} [rfib_scan_clocks $chains] {
    set points [rfib_scan_points $clock]

    # Band direction from the side of the first scan input
    lassign [rfib_port_center $block "scan_in\[[lindex $indices 0]\]"] port_x port_y
    set side_distance [dict create \
      west [expr { $port_x - [$die xMin] }] east [expr { [$die xMax] - $port_x }] \
      south [expr { $port_y - [$die yMin] }] north [expr { [$die yMax] - $port_y }]]
    set side [lindex [lsort -stride 2 -index 1 -integer $side_distance] 0]
    if { $side == "west" || $side == "east" } {
      set across 1
      set along 0
    } else {
      set across 0
      set along 1
    }
    set outward [expr { $side == "west" || $side == "south" ? "-increasing" : "-decreasing" }]
    set inward [expr { $outward == "-increasing" ? "-decreasing" : "-increasing" }]
    set points [lsort -integer -index $across $points]

    # Ports in the same order as the bands
    set ordered_indices {}
    foreach index $indices {
      set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
      lappend ordered_indices [list $index [expr { $across ? [$box yMin] : [$box xMin] }]]
    }
    set ordered_indices [lsort -integer -index 1 $ordered_indices]

    set count [llength $indices]
    set total [llength $points]
    for { set band 0 } { $band < $count } { incr band } {
      set first [expr { $band * $total / $count }]
      set last [expr { ($band + 1) * $total / $count - 1 }]
      set members [lrange $points $first $last]
      set half [expr { [llength $members] / 2 }]
      set out_leg [lsort -integer -index $along $outward [lrange $members 0 [expr { $half - 1 }]]]
      set back_leg [lsort -integer -index $along $inward [lrange $members $half end]]
      set order [concat $out_leg $back_leg]

      set index [lindex $ordered_indices $band 0]
      set length [rfib_scan_connect $block $index $order]
      set microns [expr { $length / double([$block getDbUnitsPerMicron]) }]
      puts $report [format "chain %2d  clock %-8s  flops %5d  first %s  last %s  length %.0f um" \
        $index $clock [llength $order] [[lindex $order 0 2] getName] [[lindex $order end 2] getName] $microns]
    }
  }
  close $report
  puts [exec cat $::env(REPORTS_DIR)/scan_chains.rpt]
}

# Clock-aware order after the tree
#
# A hop between two scan flops needs no hold delay when the capturing flop's
# clock arrives no later than the launching one's, since SDFH's clock-to-QN
# (34 ps at FF) is far above its SI hold time (5 ps). Chains stitched by
# location alone cross between leaf clusters and gated branches whose
# arrivals differ by up to 55 ps, and hold repair then strings buffers on
# those hops. Each chain is therefore re-ordered once the tree is built, in
# segments that the first stitch made by location (a band of the lane, a
# region of the top's channels), so that the chain keeps its ports and length
# class. Within a segment the leaf clusters (flops on one clock driver) go in
# falling order of their mean early arrival, and the flops of a cluster in
# falling order of their own arrival, so that a hop's capture clock comes
# after its launch clock by at most the spread inside a cluster. The one hop
# that climbs is the segment's entry, where the previous segment or the port
# ends.

# The chain as stitched, through any buffers that repair put on its nets.
# Returns the net that feeds the first SI and the flops in order.
proc rfib_scan_next { net } {
  set pending [list $net]
  while { $pending != {} } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SI" } {
        return [list $net $inst]
      }
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend ::rfib_scan_buffers $inst
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      }
    }
  }
  return {}
}

proc rfib_scan_chain_order { block index } {
  set ::rfib_scan_buffers {}
  set next [rfib_scan_next [[$block findBTerm "scan_in\[$index\]"] getNet]]
  if { $next == {} } {
    utl::error FLW 903 "Scan re-stitch: scan_in\[$index\] reaches no scan flop"
  }
  set first_net [lindex $next 0]
  set order {}
  while { $next != {} } {
    set inst [lindex $next 1]
    if { [lsearch -exact $order $inst] >= 0 } {
      utl::error FLW 904 "Scan re-stitch: chain $index loops at [$inst getName]"
    }
    lappend order $inst
    set next [rfib_scan_next [[$inst findITerm QN] getNet]]
  }
  return [list $first_net $order]
}

proc rfib_scan_arrival { inst } {
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
  if { ![string is double -strict $arrival] } {
    utl::error FLW 901 "Scan re-stitch: no clock arrival at [$inst getName]/CLK"
  }
  return $arrival
}

proc rfib_scan_leaf { inst } {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc rfib_scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Nearest-neighbour walk over items of {x y ...} from here; returns the items
# in order and the last point
proc rfib_scan_walk { here items } {
  set order {}
  while { $items != {} } {
    set best 0
    set best_distance {}
    set position 0
    foreach item $items {
      set distance [rfib_distance $here $item]
      if { $best_distance == {} || $distance < $best_distance } {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set here [lindex $items $best]
    lappend order $here
    set items [lreplace $items $best $best]
  }
  return [list $order $here]
}

# Clusters go in falling order of mean arrival, in steps of the arrival bin:
# clusters whose means lie within one bin of the first are taken nearest
# first, and so are the flops inside a cluster, whose arrivals differ by a
# few ps only. Hops then stay short without climbing more than about a bin.
proc rfib_scan_segment_order { flops here } {
  set bin $::env(SCAN_ARRIVAL_BIN)
  set clusters [dict create]
  foreach inst $flops {
    dict lappend clusters [rfib_scan_leaf $inst] [list {*}[rfib_scan_center $inst] $inst [rfib_scan_arrival $inst]]
  }
  set ranked {}
  dict for {leaf members} $clusters {
    set sum 0.0
    set x 0.0
    set y 0.0
    foreach member $members {
      set sum [expr { $sum + [lindex $member 3] }]
      set x [expr { $x + [lindex $member 0] }]
      set y [expr { $y + [lindex $member 1] }]
    }
    set count [llength $members]
    lappend ranked [list [expr { $x / $count }] [expr { $y / $count }] $members [expr { $sum / $count }]]
  }
  set ranked [lsort -real -decreasing -index 3 $ranked]

  set order {}
  while { $ranked != {} } {
    set top [lindex $ranked 0 3]
    set group {}
    while { $ranked != {} && [lindex $ranked 0 3] >= $top - $bin } {
      lappend group [lindex $ranked 0]
      set ranked [lrange $ranked 1 end]
    }
    foreach cluster [lindex [rfib_scan_walk $here $group] 0] {
      lassign [rfib_scan_walk $here [lindex $cluster 2]] members here
      foreach member $members {
        lappend order [lindex $member 2]
      }
    }
  }
  return $order
}

# Re-connect the chain through order, from the net that fed the first SI to
# the scan_out buffer. Buffers that repair put on the old hops and that now
# drive nothing are removed, and only those.
proc rfib_scan_reconnect { block index first_net order } {
  set out_buffer [$block findInst "[string map {[ _ ] _} scan_out\[$index\]]buf"]
  if { $out_buffer == "NULL" } {
    utl::error FLW 905 "Scan re-stitch: no output buffer for scan_out\[$index\]"
  }
  set previous_net $first_net
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }
  set input [$out_buffer findITerm A]
  $input disconnect
  $input connect $previous_net

  # Buffers that the walk passed and that now drive nothing. The resizer
  # removes them, since buffers destroyed in odb behind its back stayed in its
  # driver list and crashed the next repair_design (SIGSEGV or ORD-2018).
  # They go by name, not by handle: handles sort by address, which changes
  # from run to run.
  set candidates [lmap name [lsort -unique [lmap inst $::rfib_scan_buffers { $inst getName }]] {
    $block findInst $name
  }]
  set removed 0
  while { 1 } {
    set idle {}
    set kept {}
    foreach inst $candidates {
      set output [[$inst findITerm Y] getNet]
      if { $output == "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0) } {
        lappend idle [$inst getName]
      } else {
        lappend kept $inst
      }
    }
    if { $idle == {} } {
      break
    }
    estimate_parasitics -placement
    remove_buffers {*}$idle
    incr removed [llength $idle]
    set candidates [lmap name [lmap inst $kept { $inst getName }] { $block findInst $name }]
  }
  return $removed
}

# chains: {index segment_key_proc}. A segment key proc gives each flop of the
# chain the name of its segment, and a new segment starts wherever the key
# changes along the chain as first stitched. The first and the last flop stay
# where they are, so the paths to and from the scan ports do not change.
proc rfib_scan_restitch { chains } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set report [open $::env(REPORTS_DIR)/scan_restitch.rpt w]
  set order_file [open $::env(REPORTS_DIR)/scan_order.txt w]
  foreach chain $chains {
    lassign $chain index key_proc
    lassign [rfib_scan_chain_order $block $index] first_net old
    set segments {}
    set segment {}
    set key {}
    set last [expr { [llength $old] - 1 }]
    foreach inst $old position [lsearch -all $old *] {
      if { $position == 0 || $position == $last } {
        set new_key end:$position
      } else {
        set new_key [$key_proc $inst]
      }
      if { $segment != {} && $new_key != $key } {
        lappend segments $segment
        set segment {}
      }
      lappend segment $inst
      set key $new_key
    }
    if { $segment != {} } {
      lappend segments $segment
    }

    set order {}
    foreach segment $segments {
      if { $order == {} } {
        set here [rfib_port_center $block "scan_in\[$index\]"]
      } else {
        set here [rfib_scan_center [lindex $order end]]
      }
      lappend order {*}[rfib_scan_segment_order $segment $here]
    }
    if { [llength $order] != [llength $old] } {
      utl::error FLW 902 "Scan re-stitch: chain $index lost flops"
    }
    set removed [rfib_scan_reconnect $block $index $first_net $order]

    # climbs of more than 5 ps at the early corner, before the new wires
    set climbs 0
    set worst 0.0
    set length 0
    set previous {}
    set position 0
    foreach inst $order {
      set arrival [rfib_scan_arrival $inst]
      set center [rfib_scan_center $inst]
      if { $previous != {} } {
        lassign $previous previous_arrival previous_center
        set climb [expr { $arrival - $previous_arrival }]
        if { $climb > 5.0 } {
          incr climbs
        }
        set worst [expr { max($worst, $climb) }]
        set length [expr { $length + [rfib_distance $previous_center $center] }]
      }
      set previous [list $arrival $center]
      puts $order_file "$index $position [$inst getName]"
      incr position
    }
    puts $report [format "chain %2d  flops %5d  segments %3d  length %.0f um  climbs over 5 ps %3d  largest climb %.1f ps  buffers removed %d" \
      $index [llength $order] [llength $segments] [expr { $length / double($units) }] $climbs $worst $removed]
  }
  close $report
  close $order_file
  puts [exec cat $::env(REPORTS_DIR)/scan_restitch.rpt]
}
