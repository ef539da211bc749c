# Metal-only ECO on a routed level, one step a session (scripts/eco.sh)

proc eco_fail { message } {
  puts "ECO-FAIL $message"
  exit 1
}

proc eco_read_changes { path } {
  set changes {}
  set number 0
  set file [open $path r]
  while { [gets $file line] >= 0 } {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if { $line == "" } {
      continue
    }
    set words [regexp -inline -all {\S+} $line]
    set count [dict create spare 2 net 2 reroute 2 disconnect 3 connect 4]
    set verb [lindex $words 0]
    if { ![dict exists $count $verb] || [llength $words] != [dict get $count $verb] } {
      close $file
      eco_fail "$path:$number: cannot parse '$line'"
    }
    lappend changes $words
  }
  close $file
  return $changes
}

proc eco_iterm { block inst_name pin_name } {
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    eco_fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm == "NULL" } {
    eco_fail "instance $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  return $iterm
}

# A held shape is blocked whole if it touches a tile of the window, since a
# long wire through the window often has its centre outside it.
proc eco_in_window { x_min y_min x_max y_max } {
  global eco_window eco_tile
  for { set column [expr { $x_min / $eco_tile }] } { $column <= $x_max / $eco_tile } { incr column } {
    for { set row [expr { $y_min / $eco_tile }] } { $row <= $y_max / $eco_tile } { incr row } {
      if { [info exists eco_window($column,$row)] } {
        return 1
      }
    }
  }
  return 0
}

proc eco_block_box { block layer x_min y_min x_max y_max } {
  global eco_hold eco_swire
  if { ![eco_in_window $x_min $y_min $x_max $y_max] } {
    return 0
  }
  if { $eco_hold == "special" } {
    odb::dbSBox_create $eco_swire $layer $x_min $y_min $x_max $y_max NONE
  } else {
    odb::dbObstruction_create $block $layer $x_min $y_min $x_max $y_max
  }
  return 1
}

# Held via, by the extent of its shapes around its origin
proc eco_block_via { via x y } {
  global eco_swire eco_via_extent
  if { ![info exists eco_via_extent($via)] } {
    set boxes [$via getBoxes]
    set eco_via_extent($via) [list \
      [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] \
      [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
      [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] \
      [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
  }
  lassign $eco_via_extent($via) x_min y_min x_max y_max
  if { ![eco_in_window [expr { $x + $x_min }] [expr { $y + $y_min }] [expr { $x + $x_max }] [expr { $y + $y_max }]] } {
    return 0
  }
  odb::dbSBox_create $eco_swire $via $x $y NONE
  return 1
}

# Wire of a held net, shape by shape. RECT patches cannot be read through the
# Tcl API and come from the DEF instead (eco_block_patches).
proc eco_block_wire { block net } {
  global eco_hold
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set have_point 0
  set layer NULL
  set x 0
  set y 0
  set count 0
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    switch $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set have_point 0
      } \
      $odb::dbWireDecoder_JUNCTION {
        set layer [$decoder getLayer]
        set have_point 1
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [$decoder getPoint]
        if { $have_point } {
          set box [[$wire getShape [$decoder getJunctionId]] getBox]
          incr count [eco_block_box $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $point x y
        set have_point 1
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if { $opcode == $odb::dbWireDecoder_VIA } {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        if { $eco_hold == "special" } {
          incr count [eco_block_via $via $x $y]
        } else {
          foreach via_box [$via getBoxes] {
            incr count [eco_block_box $block [$via_box getTechLayer] \
              [expr { $x + [$via_box xMin] }] [expr { $y + [$via_box yMin] }] \
              [expr { $x + [$via_box xMax] }] [expr { $y + [$via_box yMax] }]]
          }
        }
        if { [$layer getName] == [[$via getBottomLayer] getName] } {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
      }
  }
  return $count
}

# RECT patches of the held nets, from the NETS section of a DEF
proc eco_block_patches { block path touched } {
  global eco_hold eco_swire eco_swires
  set file [open $path r]
  set inside 0
  set skip 0
  set count 0
  set pattern {(?:NEW|ROUTED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)}
  while { [gets $file line] >= 0 } {
    if { !$inside } {
      set inside [string match {NETS *} $line]
      continue
    }
    if { [string match {END NETS*} $line] } {
      break
    }
    if { [regexp {^\s*- (\S+)} $line match name] } {
      set skip [expr { [lsearch -sorted -exact $touched $name] >= 0 }]
      if { !$skip && $eco_hold == "special" } {
        set eco_swire $eco_swires($name)
      }
    }
    if { !$skip && [regexp $pattern $line match layer_name x y x_min y_min x_max y_max] } {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      incr count [eco_block_box $block $layer [expr { $x + $x_min }] [expr { $y + $y_min }] \
        [expr { $x + $x_max }] [expr { $y + $y_max }]]
    }
  }
  close $file
  return $count
}

# Applies a change file to the block. Returns the spares, the tie nets whose
# don't-touch was cleared, and the touched nets.
proc eco_apply { block path } {
  set spares {}
  set ties {}
  set touched {}

  # Spare lines first, so that a spare's pins may be edited wherever it is named
  set changes [eco_read_changes $path]
  set changes [concat [lsearch -all -inline -index 0 -exact $changes spare] \
    [lsearch -all -inline -index 0 -not -exact $changes spare]]
  foreach change $changes {
    lassign $change verb first second third
    switch $verb {
      spare {
        set inst [$block findInst $first]
        if { $inst == "NULL" || ![string match spare_* $first] } {
          eco_fail "$first is not a spare cell"
        }
        if { [$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED" } {
          eco_fail "spare $first is [$inst getPlacementStatus], not FIXED"
        }
        lappend spares $first

        # Spares and their tie nets are don't-touch, which bars any change of
        # their pins. Both are marked again once the edits are done.
        $inst setDoNotTouch 0
        if { [regexp {^(spare_\d+)_} $first match cluster] } {
          set tie [$block findNet ${cluster}_low]
          if { $tie != "NULL" && [$tie isDoNotTouch] } {
            $tie setDoNotTouch 0
            lappend ties ${cluster}_low
          }
        }
      }
      net {
        if { [$block findNet $first] != "NULL" } {
          eco_fail "net $first exists already"
        }
        odb::dbNet_create $block $first
        lappend touched $first
      }
      reroute {
        set net [$block findNet $first]
        if { $net == "NULL" || [$net isSpecial] } {
          eco_fail "no signal net $first"
        }
        if { [$net isDoNotTouch] } {
          eco_fail "net $first is dont_touch"
        }
        lappend touched $first
      }
      disconnect {
        set iterm [eco_iterm $block $first $second]
        set net [$iterm getNet]
        if { $net == "NULL" } {
          eco_fail "$first/$second is not connected"
        }
        if { [$net isDoNotTouch] } {
          eco_fail "net [$net getName] is dont_touch"
        }
        lappend touched [$net getName]
        $iterm disconnect
      }
      connect {
        set iterm [eco_iterm $block $first $second]
        if { [$iterm getNet] != "NULL" } {
          eco_fail "$first/$second is on [[$iterm getNet] getName], disconnect it first"
        }
        set net [$block findNet $third]
        if { $net == "NULL" } {
          eco_fail "no net $third"
        }
        $iterm connect $net
        lappend touched $third
      }
    }
    if { $verb == "disconnect" || $verb == "connect" } {
      if { [string match spare_* $first] && [lsearch -exact $spares $first] < 0 } {
        eco_fail "$first is changed but not named as a spare"
      }
    }
  }
  return [list $spares $ties [lsort -unique $touched]]
}

# New metal stays inside the obstructions of the abstract that the parent
# level was built with (ECO_KEEPOUT_LEF), so that this abstract stays true of
# the ECO'd block. The rest of a window around every instance and net that
# the change file names is blocked on the routing layers. Returns the
# obstructions.
proc eco_keepout { block path } {
  set tech [[ord::get_db] getTech]
  set obstructions {}
  if { [info exists ::env(ECO_KEEPOUT_LEF)] && $::env(ECO_KEEPOUT_LEF) != "" } {
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr { 10 * $dbu }]
    set boxes {}
    foreach change [eco_read_changes $path] {
      lassign $change verb first second third
      if { $verb in {disconnect connect spare} } {
        set inst [$block findInst $first]
        if { $inst != "NULL" } {
          lappend boxes [$inst getBBox]
        }
      }
      foreach name [list [expr { $verb == "reroute" ? $first : "" }] [expr { $verb == "connect" ? $third : "" }]] {
        set net [expr { $name == "" ? "NULL" : [$block findNet $name] }]
        if { $net != "NULL" } {
          foreach iterm [$net getITerms] {
            lappend boxes [[$iterm getInst] getBBox]
          }
        }
      }
    }
    set x_min [expr { [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin }]
    set y_min [expr { [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin }]
    set x_max [expr { [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin }]
    set y_max [expr { [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin }]

    set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set layers {}
    foreach layer [$tech getLayers] {
      set level [$layer getRoutingLevel]
      if { $level >= $bottom && $level <= $top } {
        lappend layers [$layer getName]=[$layer getSpacing]
      }
    }
    set keepout $::env(ECO_WORK)/eco_keepout.txt
    if { [catch { exec $::env(ECO_PYTHON) $::env(ECO_ROOT)/scripts/eco_keepout.py --lef $::env(ECO_KEEPOUT_LEF) \
                    --window $x_min $y_min $x_max $y_max --dbu $dbu --layers {*}$layers --out $keepout } message] } {
      eco_fail "keep-out: $message"
    }
    set file [open $keepout r]
    while { [gets $file line] >= 0 } {
      lassign $line name x0 y0 x1 y1
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1]
    }
    close $file
    puts "ECO keep-out: [llength $obstructions] rectangles on $layers (layer=spacing) outside the obstructions of [file tail $::env(ECO_KEEPOUT_LEF)]"
  }

  # Places of earlier rounds' new violations, where the router met no rule
  # against a held net
  if { [info exists ::env(ECO_AVOID)] && [file exists $::env(ECO_AVOID)] } {
    set file [open $::env(ECO_AVOID) r]
    set count 0
    while { [gets $file line] >= 0 } {
      lassign $line name x0 y0 x1 y1
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1]
      incr count
    }
    close $file
    puts "ECO avoid: $count places of earlier rounds blocked"
  }
  return $obstructions
}

set work $::env(ECO_WORK)

if { $::env(ECO_STEP) == "route" } {
  read_db $::env(ECO_BASE)
  set block [ord::get_db_block]
  set instances_before [llength [$block getInsts]]

  # Layers and capacity as in the flow
  if { [info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) != "" } {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  } else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }

  # A database read from disk gives the global router no routes until its
  # guides are read back.
  set keepout [eco_keepout $block $::env(ECO_CHANGES)]
  write_guides $work/base.guide
  read_guides $work/base.guide
  global_route -start_incremental

  # Apply the change file
  lassign [eco_apply $block $::env(ECO_CHANGES)] spares ties touched

  # Each touched net loses its wires and gets new guides
  foreach name $touched {
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  foreach name $touched {
    set net [$block findNet $name]
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0 } {
      eco_fail "net $name got no global route"
    }
  }

  if { [llength [$block getInsts]] != $instances_before } {
    eco_fail "instance count changed from $instances_before to [llength [$block getInsts]]"
  }

  # Used spares and their tie nets stay don't-touch
  foreach name $spares {
    [$block findInst $name] setDoNotTouch 1
  }
  foreach name [lsort -unique $ties] {
    [$block findNet $name] setDoNotTouch 1
  }
  set names [open $work/touched_nets.txt w]
  puts $names [join $touched "\n"]
  close $names
  puts "ECO spares used: [llength $spares] ([join $spares {, }])"
  puts "ECO touched nets: [llength $touched]"
  foreach obstruction $keepout {
    odb::dbObstruction_destroy $obstruction
  }
  write_db $work/eco_open.odb
  write_def $work/eco_open.def

  # Scratch copy: every other net becomes a special net with its wires as
  # special wires, so that the router sees only the touched nets. A plain
  # detailed_route on the routed block rips up and reroutes every net.
  # ECO_HOLD=obstruction removes those nets and blocks their wires instead,
  # which left a corner-spacing violation at a pin next to a blocked line end.
  set eco_hold [expr { [info exists ::env(ECO_HOLD)] ? $::env(ECO_HOLD) : "special" }]

  # Wires are held only in tiles near the touched nets' guides, since
  # every blocked shape slows each pass of the router.
  set dbu [$block getDbUnitsPerMicron]
  set margin_um [expr { [info exists ::env(ECO_MARGIN)] ? $::env(ECO_MARGIN) : 5 }]
  set margin [expr { round($margin_um * $dbu) }]
  set eco_tile [expr { 2 * $dbu }]
  array set eco_window {}
  foreach name $touched {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      for { set column [expr { ([$box xMin] - $margin) / $eco_tile }] } { $column <= ([$box xMax] + $margin) / $eco_tile } { incr column } {
        for { set row [expr { ([$box yMin] - $margin) / $eco_tile }] } { $row <= ([$box yMax] + $margin) / $eco_tile } { incr row } {
          set eco_window($column,$row) 1
        }
      }
    }
  }
  if { [array size eco_window] == 0 } {
    eco_fail "the touched nets have no guides"
  }
  puts [format "ECO window: %d tiles of 2 um, %.0f um2" [array size eco_window] [expr { 4.0 * [array size eco_window] }]]

  # Bounding box of the window for the DRC of the merged block
  set columns {}
  set rows {}
  foreach tile [array names eco_window] {
    lassign [split $tile ,] column row
    lappend columns $column
    lappend rows $row
  }
  set window_file [open $work/eco_window.txt w]
  puts $window_file [list [expr { [tcl::mathfunc::min {*}$columns] * $eco_tile }] \
    [expr { [tcl::mathfunc::min {*}$rows] * $eco_tile }] \
    [expr { ([tcl::mathfunc::max {*}$columns] + 1) * $eco_tile }] \
    [expr { ([tcl::mathfunc::max {*}$rows] + 1) * $eco_tile }]]
  close $window_file
  set blocked 0
  set removed 0
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
    }
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] || [lsearch -sorted -exact $touched [$net getName]] >= 0 } {
      continue
    }
    if { $eco_hold == "special" } {
      set eco_swire [odb::dbSWire_create $net ROUTED]
      set eco_swires([$net getName]) $eco_swire
    }
    if { [$net getWire] != "NULL" } {
      incr blocked [eco_block_wire $block $net]
    }
    $net setDoNotTouch 0
    if { $eco_hold == "special" } {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      $net clearGuides
      $net setSpecial

      # Pins stay on special nets would crash the router where it stores
      # its access points (dbITerm::setAccessPoint).
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
    } else {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  incr blocked [eco_block_patches $block $work/eco_open.def $touched]
  puts "ECO scratch: $removed nets held as [expr { $eco_hold == "special" ? "special nets" : "obstructions" }], $blocked shapes"
  set vias_before [llength [$block getVias]]

  eco_keepout $block $::env(ECO_CHANGES)

  # Port band and other detailed-route set-up of the flow
  if { [info exists ::env(PRE_DETAIL_ROUTE_TCL)] && $::env(PRE_DETAIL_ROUTE_TCL) != "" } {
    source $::env(PRE_DETAIL_ROUTE_TCL)
  }

  detailed_route -output_drc $work/eco_route_drc.rpt -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1

  write_def $work/eco_scratch.def
  set vias_after [llength [$block getVias]]
  set via_file [open $work/scratch_vias.txt w]
  puts $via_file "$vias_before $vias_after"
  close $via_file
  write_db $work/eco_scratch.odb
  exit 0
}

if { $::env(ECO_STEP) == "merge" } {
  read_db $work/eco_open.odb
  set block [ord::get_db_block]
  set scratch_db [odb::dbDatabase_create]
  odb::read_db $scratch_db $work/eco_scratch.odb
  set scratch [[$scratch_db getChip] getBlock]

  # Block vias that the router made in the scratch copy are copied in the
  # same order, so that their ids match in both blocks.
  set via_file [open $work/scratch_vias.txt r]
  lassign [gets $via_file] vias_before vias_after
  close $via_file
  if { [llength [$block getVias]] != $vias_before } {
    eco_fail "eco_open.odb has [llength [$block getVias]] block vias, the scratch copy had $vias_before"
  }
  foreach via [lrange [$scratch getVias] $vias_before end] {
    odb::dbVia_copy $block $via
  }

  # The wire data holds layer, via and pin ids, which the scratch copy shares
  # with eco_open.odb, since it changed only the other nets.
  set names [open $work/touched_nets.txt r]
  set touched [split [string trim [read $names]] "\n"]
  close $names
  set merged {}
  foreach name $touched {
    set net [$block findNet $name]
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    set source [$scratch findNet $name]
    if { $source == "NULL" || [$source getWire] == "NULL" } {
      eco_fail "net $name was not routed in the scratch copy"
    }
    if { [$net getWire] != "NULL" } {
      eco_fail "net $name has wires in eco_open.odb"
    }
    [odb::dbWire_create $net] append [$source getWire]
    lappend merged $name
  }
  set names [open $work/merged_nets.txt w]
  puts $names [join $merged "\n"]
  close $names
  puts "ECO merged wires of [llength $merged] nets"

  if { [info exists ::env(PRE_DETAIL_ROUTE_TCL)] && $::env(PRE_DETAIL_ROUTE_TCL) != "" } {
    source $::env(PRE_DETAIL_ROUTE_TCL)
  }
  write_db $::env(ECO_OUT)
  exit 0
}

# DRC of a whole routed block inside the ECO window, by the detailed
# router's own rules, for the ECO'd block and the base alike
if { $::env(ECO_STEP) == "drc" } {
  read_db $::env(ECO_DRC_DB)
  set window_file [open $work/eco_window.txt r]
  lassign [gets $window_file] x_min y_min x_max y_max
  close $window_file
  file delete -force $::env(ECO_DRC_REPORT)
  drt::check_drc_cmd $::env(ECO_DRC_REPORT) $x_min $y_min $x_max $y_max eco_drc
  if { ![file exists $::env(ECO_DRC_REPORT)] } {
    eco_fail "check_drc wrote no report $::env(ECO_DRC_REPORT)"
  }
  puts "ECO DRC of ($x_min $y_min) to ($x_max $y_max) dbu written to $::env(ECO_DRC_REPORT)"
  exit 0
}

eco_fail "unknown ECO_STEP $::env(ECO_STEP)"
