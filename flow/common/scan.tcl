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
