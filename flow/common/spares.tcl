# Spare-cell clusters

# One cluster, in row order. The cluster's own tie-low cell holds every input
# of the others, clock pins too, and the tie-high cell is a spare itself.
set ::rfib_spare_kinds {
  tielo TIELOx1_ASAP7_75t_L
  inv0  INVx2_ASAP7_75t_L
  inv1  INVx2_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L
  nand1 NAND2x1_ASAP7_75t_L
  nor0  NOR2x1_ASAP7_75t_L
  nor1  NOR2x1_ASAP7_75t_L
  aoi   AOI21x1_ASAP7_75t_L
  oai   OAI21x1_ASAP7_75t_L
  buf0  BUFx4f_ASAP7_75t_L
  buf1  BUFx4f_ASAP7_75t_L
  flop  DFFHQNx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
}

# Occupied spans of each row, from every placed instance
proc rfib_spare_occupied { block } {
  set rows_at [dict create]
  foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] [$row getName]
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set spans [dict create]
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    set y [expr { [$box yMin] - ([$box yMin] % $height) }]
    for {} { $y < [$box yMax] } { incr y $height } {
      if { [dict exists $rows_at $y] } {
        foreach name [dict get $rows_at $y] {
          dict lappend spans $name [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $spans
}

proc rfib_spare_free { spans row x1 x2 } {
  set box [$row getBBox]
  if { $x1 < [$box xMin] || $x2 > [$box xMax] } {
    return 0
  }
  if { [dict exists $spans [$row getName]] } {
    foreach span [dict get $spans [$row getName]] {
      lassign $span left right
      if { $x1 < $right && $x2 > $left } {
        return 0
      }
    }
  }
  return 1
}

# Lower-left corner of a free slot near x y (DBU): nearest rows first, then
# site steps out from the centre, up to reach DBU either way.
proc rfib_spare_slot { block spans rows width x y reach } {
  set ranked {}
  foreach row $rows {
    set box [$row getBBox]
    set distance [expr { abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    if { $distance <= $reach } {
      lappend ranked [list $distance [$row getName] $row]
    }
  }
  foreach entry [lsort -integer -index 0 [lsort -index 1 $ranked]] {
    set row [lindex $entry 2]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set start [expr { $origin + round(double($x - $width / 2 - $origin) / $site) * $site }]
    for { set step 0 } { $step * $site <= $reach } { incr step } {
      foreach left [list [expr { $start + $step * $site }] [expr { $start - $step * $site }]] {
        if { [rfib_spare_free $spans $row $left [expr { $left + $width }]] } {
          return [list $row $left]
        }
      }
    }
  }
  return {}
}

# Grid points that fall on a macro or a placement blockage get no cluster
proc rfib_spare_obstacles { block } {
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  return $boxes
}

proc rfib_spare_blocked { boxes x y } {
  foreach box $boxes {
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      return 1
    }
  }
  return 0
}

# Places clusters at the centres of a grid over each region, regions as
# {x1 y1 x2 y2} in um, the grid at most pitch um apart. Returns the count.
proc rfib_spares_insert { regions pitch } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  set rows [$block getRows]
  set spans [rfib_spare_occupied $block]
  set obstacles [rfib_spare_obstacles $block]
  set reach [expr { round(6.0 * $units) }]

  set width 0
  foreach { kind master_name } $::rfib_spare_kinds {
    set master [$db findMaster $master_name]
    if { $master == "NULL" } {
      utl::error FLW 920 "Spare cells: no master $master_name"
    }
    set width [expr { $width + [$master getWidth] }]
  }

  set cluster 0
  set kept {}
  set kept_nets {}
  set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
  foreach region $regions {
    lassign $region x1 y1 x2 y2
    set columns [expr { max(1, int(ceil(($x2 - $x1) / $pitch))) }]
    set lines [expr { max(1, int(ceil(($y2 - $y1) / $pitch))) }]
    for { set line 0 } { $line < $lines } { incr line } {
      for { set column 0 } { $column < $columns } { incr column } {
        set x [expr { round(($x1 + ($column + 0.5) * ($x2 - $x1) / $columns) * $units) }]
        set y [expr { round(($y1 + ($line + 0.5) * ($y2 - $y1) / $lines) * $units) }]
        if { [rfib_spare_blocked $obstacles $x $y] } {
          continue
        }
        set slot [rfib_spare_slot $block $spans $rows $width $x $y $reach]
        if { $slot == {} } {
          utl::error FLW 921 [format "Spare cells: no free slot within 6 um of (%.1f, %.1f)" \
            [expr { $x / double($units) }] [expr { $y / double($units) }]]
        }
        lassign $slot row left
        set name [format spare_%02d $cluster]
        set low [odb::dbNet_create $block ${name}_low]
        $low setSigType SIGNAL
        set x_here $left
        foreach { kind master_name } $::rfib_spare_kinds {
          set master [$db findMaster $master_name]
          set inst [odb::dbInst_create $block $master ${name}_$kind]
          $inst setOrient [$row getOrient]
          $inst setLocation $x_here [[$row getBBox] yMin]
          $inst setPlacementStatus FIRM
          foreach mterm [$master getMTerms] {
            if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
              continue
            }
            if { [$mterm getIoType] == "INPUT" || ($kind == "tielo" && [$mterm getIoType] == "OUTPUT") } {
              [$inst findITerm [$mterm getName]] connect $low
            }
          }
          lappend kept $inst
          set x_here [expr { $x_here + [$master getWidth] }]
        }
        lappend kept_nets $low
        dict lappend spans [$row getName] [list $left $x_here]
        puts $report [format "%s %.3f %.3f %s" $name [expr { $left / double($units) }] \
          [expr { [[$row getBBox] yMin] / double($units) }] [$row getOrient]]
        incr cluster
      }
    }
  }
  close $report

  # global_connect passes over don't-touch cells, so supplies come first
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
  utl::info FLW 922 "Spare cells: $cluster clusters of [expr { [llength $::rfib_spare_kinds] / 2 }] cells, [format %.1f [expr { $cluster * $width * [[$db findMaster TIELOx1_ASAP7_75t_L] getHeight] / double($units * $units) }]] um2."
  return $cluster
}

# Spare list for the hand-off views, lower-left corners in um
proc rfib_spares_list { path } {
  set block [ord::get_db_block]
  set units [expr { double([$block getDbUnitsPerMicron]) }]
  set rows {}
  foreach inst [$block getInsts] {
    if { [regexp {^spare_\d+_} [$inst getName]] } {
      lassign [$inst getLocation] x y
      lappend rows [format "%-18s %-22s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr { $x / $units }] [expr { $y / $units }] [$inst getOrient]]
    }
  }
  set out [open $path w]
  puts $out "# instance master x y orientation"
  puts $out [join [lsort $rows] \n]
  close $out
  utl::info FLW 923 "Spare cells: [llength $rows] listed in $path."
}
