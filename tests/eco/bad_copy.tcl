# Bad copies of an ECO'd level for the fail tests of the ECO checks
# BAD_IN=6_final.odb BAD_DEF=out.def [BAD_DB=out.odb] BAD_KIND=move|swap|wire|pin|short BAD_TARGET=NAME \
#   openroad -no_init -exit tests/eco/bad_copy.tcl
#
# move: the instance moves right by one site. swap: the instance takes the
# other threshold-voltage flavour of its master. wire: the net gets an extra
# M3 wire of 1 um at its first pin. pin: the port's shapes move one track
# along its edge. short: the net gets a copy of a wire segment of another
# net, one not in BAD_SKIP, next to an instance that it reaches.

read_db $::env(BAD_IN)
set block [ord::get_db_block]
set target $::env(BAD_TARGET)

switch $::env(BAD_KIND) {
  move {
    set inst [$block findInst $target]
    set site [[lindex [$block getRows] 0] getSite]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { $x + [$site getWidth] }] $y
    $inst setPlacementStatus $status
    puts "moved $target from $x to [expr { $x + [$site getWidth] }] dbu"
  }
  swap {
    set inst [$block findInst $target]
    set master [[$inst getMaster] getName]
    if { [string match *_L $master] } {
      set other [regsub {_L$} $master _R]
    } else {
      set other [regsub {_[A-Z]+$} $master _L]
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $other]
    puts "swapped $target from $master to $other"
  }
  wire {
    set net [$block findNet $target]
    set iterm [lindex [$net getITerms] 0]
    lassign [$iterm getAvgXY] found x y
    set layer [[ord::get_db_tech] findLayer M3]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addPoint $x [expr { $y + [$block getDbUnitsPerMicron] }]
    $encoder end
    puts "drew 1 um of M3 on $target at ($x, $y) dbu"
  }
  pin {
    set bterm [$block findBTerm $target]
    set bpin [lindex [$bterm getBPins] 0]
    set status [$bpin getPlacementStatus]
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set layer [lindex $boxes 0 0]
    set step [$layer getPitch]
    set die [$block getDieArea]
    lassign [lindex $boxes 0] layer x_min y_min x_max y_max
    set dx 0
    set dy 0
    if { $x_min == [$die xMin] || $x_max == [$die xMax] } {
      set dy $step
    } else {
      set dx $step
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x_min y_min x_max y_max
      odb::dbBox_create $bpin $layer [expr { $x_min + $dx }] [expr { $y_min + $dy }] \
        [expr { $x_max + $dx }] [expr { $y_max + $dy }]
    }
    $bpin setPlacementStatus $status
    puts "moved port $target by [expr { $step / double([$block getDbUnitsPerMicron]) }] um on [$layer getName]"
  }
  short {
    set net [$block findNet $target]
    set skip [expr { [info exists ::env(BAD_SKIP)] ? $::env(BAD_SKIP) : {} }]
    set best {}
    foreach net_iterm [$net getITerms] {
      set inst [$net_iterm getInst]
      lassign [$inst getLocation] inst_x inst_y
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if { $other == "NULL" || $other == $net || [$other isSpecial] || [$other getWire] == "NULL" } {
          continue
        }
        if { [lsearch -exact $skip [$other getName]] >= 0 } {
          continue
        }
        set wire [$other getWire]
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set have_point 0
        while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
          if { $opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT } {
            set have_point [expr { $opcode == $odb::dbWireDecoder_JUNCTION }]
            continue
          }
          if { !$have_point } {
            set have_point 1
            continue
          }
          set shape [$wire getShape [$decoder getJunctionId]]
          if { [$shape isVia] } {
            continue
          }
          set box [$shape getBox]
          if { max([$box dx], [$box dy]) < 500 } {
            continue
          }
          set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $inst_x) + abs(([$box yMin] + [$box yMax]) / 2 - $inst_y) }]
          if { $best == {} || $distance < [lindex $best 0] } {
            set best [list $distance [$other getName] [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    if { $best == {} } {
      error "no wire of another net next to the instances of $target"
    }
    lassign $best distance other layer x_min y_min x_max y_max
    set width [expr { min($x_max - $x_min, $y_max - $y_min) }]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    if { $x_max - $x_min >= $y_max - $y_min } {
      set y [expr { ($y_min + $y_max) / 2 }]
      $encoder addPoint [expr { $x_min + $width / 2 }] $y
      $encoder addPoint [expr { $x_max - $width / 2 }] $y
    } else {
      set x [expr { ($x_min + $x_max) / 2 }]
      $encoder addPoint $x [expr { $y_min + $width / 2 }]
      $encoder addPoint $x [expr { $y_max - $width / 2 }]
    }
    $encoder end
    puts "drew on $target a copy of a [$layer getName] segment of $other from ($x_min, $y_min) to ($x_max, $y_max) dbu"
  }
}

# As the final report writes it, without routing obstructions
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(BAD_DEF)
if { [info exists ::env(BAD_DB)] } {
  write_db $::env(BAD_DB)
}
