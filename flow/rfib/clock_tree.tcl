# Top clock tree after the tree builder: lane branch, spectrum buffers, balance

# The plan, from the floorplan. clk enters at the north mouth of the vertical
# channel. The tree builder makes the register tree and, on its macro tree,
# the branches to the clock gates, which all stand in the south band with
# their registers (stream_out and the spectrum buffer's data gate). The four
# lane clock pins lie within 24 um of the centre of the crossing, so one
# buffer there drives them over equal wires, fed straight from the port. Each
# lane adds its own insertion delay from its view, so the lanes' branch is
# timed to arrive that much ahead of the top's registers. Last, every gated
# branch and the register tree are brought to one mean arrival, which puts
# the s_axis registers (stream_in, ungated) and the m_axis registers
# (stream_out, behind gate 5) together.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Kit clock cells by use. The kit set-up lists them in increasing drive, and
# the leaf cell is the strongest builder cell, just below the root.
set sizes $::env(KIT_CLOCK_CELLS)
set ::rfib_delay_cell $::env(CTS_ROOT_BUF)
set lane_cell $::env(KIT_CLOCK_DRIVE)
set ::rfib_leaf_cell [lindex $sizes [expr { [lsearch -exact $sizes $::rfib_delay_cell] - 1 }]]
set ::rfib_chain_count 0

proc rfib_um { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Mean rising arrival at SS of the register clock pins on a set of nets
proc rfib_mean_arrival { pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if { $arrival == "" || $arrival > 1e20 } {
      continue
    }
    set sum [expr { $sum + $arrival }]
    incr count
  }
  if { $count == 0 } {
    error "Clock tree: no clocked pin among [llength $pins]"
  }
  return [expr { $sum / $count }]
}

# A chain of delay buffers in front of one load pin
proc rfib_delay_chain { load_pin count location prefix } {
  for { set step 0 } { $step < $count } { incr step } {
    insert_buffer -buffer_cell $::rfib_delay_cell -load_pins [get_pins $load_pin] \
      -location $location -buffer_name "${prefix}_$step"
  }
}

# Register clock pins by the clock net that feeds them through buffers only
proc rfib_clock_root { net } {
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if { ![string match BUF* [$master getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Spectrum buffers onto the nearest leaf of the register tree. Each memory
# gets a buffer of its own there, since its clock pin loads a leaf like ten
# flops and made that leaf's flops 100 ps late.
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || ![[$inst getMaster] isSequential] } {
    continue
  }
  set net [$clock_pin getNet]
  if { $net != "NULL" && [[rfib_clock_root $net] getName] == "clk" } {
    lappend leaves [list {*}[$inst getLocation] $net]
  }
}
foreach entry $::rfib_held_clock_pins {
  lassign $entry name master
  if { $master != "fakeram_256x64" } {
    continue
  }
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr { abs($x - [$box xMin]) + abs($y - [$box yMin]) }]
    if { $best_distance == {} || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::rfib_leaf_cell] "clkbuf_[incr ::rfib_chain_count]_buffer"]
  set net [odb::dbNet_create $block "clknet_[$buffer getName]"]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  utl::info FLW 732 [format "Clock tree: %s/clk by its own buffer on %s, %.1f um from its flop" \
    $name [$best getName] [expr { $best_distance / double($dbu) }]]
}

# Lane branch: one buffer at the centre of the lanes' clock pins, on the port
# net, and one beside each pin, so that no lane pin sees a long wire
set lane_pins {}
set x_sum 0
set y_sum 0
foreach entry $::rfib_held_clock_pins {
  lassign $entry name master
  if { $master != "rfib_lane" } {
    continue
  }
  set box [[[$block findInst $name] findITerm clk] getBBox]
  set x_sum [expr { $x_sum + ([$box xMin] + [$box xMax]) / 2 }]
  set y_sum [expr { $y_sum + ([$box yMin] + [$box yMax]) / 2 }]
  lappend lane_pins $name
}
if { [llength $lane_pins] != 4 } {
  error "Clock tree: [llength $lane_pins] lane clock pins held, 4 expected"
}
set lane_centre [list [expr { $x_sum / 4.0 / $dbu }] [expr { $y_sum / 4.0 / $dbu }]]
set port_net [$block findNet clk]
set lane_net [odb::dbNet_create $block clk_lanes]
set lane_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $lane_cell] clkbuf_lanes]
$lane_buffer setLocation [rfib_um [lindex $lane_centre 0]] [rfib_um [lindex $lane_centre 1]]
$lane_buffer setPlacementStatus PLACED
[$lane_buffer findITerm A] connect $port_net
[$lane_buffer findITerm Y] connect $lane_net
foreach name $lane_pins {
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set centre_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set side [expr { $centre_x < [rfib_um [lindex $lane_centre 0]] ? 1 : -1 }]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::rfib_leaf_cell] "clkbuf_lanes_$name"]
  set net [odb::dbNet_create $block "clk_lanes_$name"]
  $buffer setLocation [expr { $centre_x + $side * [rfib_um 1.0] }] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $lane_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
}
utl::info FLW 733 [format "Clock tree: lanes' branch at %.1f %.1f um" {*}$lane_centre]

# Leaf buffers beside their registers. The tree builder leaves some leaf
# buffers at their branch point, up to 64 um from their registers, and the
# wire after them broke the clock slew limit on the ring's configuration bank.
# The tree builder's dummy loads (clkload) move with their driver.
set moved 0
set leaf_drivers {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "CLOCK" && [[$iterm getMTerm] getName] != "CLK" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      dict set leaf_drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
}
dict for {name inst} $leaf_drivers {
  set net [[$inst findITerm Y] getNet]
  set x_sum 0
  set y_sum 0
  set count 0
  set leaf 1
  set dummies {}
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] == $inst } {
      continue
    }
    if { [string match clkload* [[$iterm getInst] getName]] } {
      lappend dummies [$iterm getInst]
      continue
    }
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set leaf 0
      break
    }
    set box [$iterm getBBox]
    set x_sum [expr { $x_sum + [$box xMin] }]
    set y_sum [expr { $y_sum + [$box yMin] }]
    incr count
  }
  if { !$leaf || $count == 0 } {
    continue
  }
  set x [expr { $x_sum / $count }]
  set y [expr { $y_sum / $count }]
  lassign [$inst getLocation] old_x old_y
  if { abs($x - $old_x) + abs($y - $old_y) > [rfib_um 5.0] } {
    $inst setLocation $x $y
    foreach dummy $dummies {
      $dummy setLocation $x $y
    }
    incr moved
  }
}
utl::info FLW 738 "Clock tree: $moved leaf buffers moved beside their registers"

# Timing of the tree as built, with the port budgets from its arrivals
set ::clock_tree_built 1
source $::env(RFIB_TOP_SDC)
estimate_parasitics -placement

# The lanes' own insertion delay at SS, from the slow view
set view [open $::env(RFIB_LANE_LIB)]
set text [read $view]
close $view
if { ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> lane_insertion] } {
  error "Clock tree: no max_clock_tree_path in $::env(RFIB_LANE_LIB)"
}

# Groups to balance on each clock: its register tree, and each gated branch
proc rfib_clock_groups { clock } {
  set groups {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [string match {ICG*} [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend groups [[rfib_clock_root $net] getName] [get_full_name $pin]
  }
  return $groups
}

# Registers to one mean arrival, gates and register tree alike. A chain of
# delay buffers goes in front of each early branch: at the buffer that drives
# the tree builder's register net (CLOCK_regs), or at a gate's clock pin. Each buffer adds about 21 ps at SS.
foreach clock {clk ring_clk} {
  for { set round 0 } { $round < 3 } { incr round } {
    set groups [rfib_clock_groups $clock]
    set means {}
    dict for {root pins} $groups {
      dict set means $root [rfib_mean_arrival $pins]
    }
    set target [::tcl::mathfunc::max {*}[dict values $means]]
    set changed 0
    dict for {root mean} $means {
      set steps [expr { int(($target - $mean) / 21.0 + 0.5) }]
      utl::info FLW 734 [format "Clock tree: %s round %d, %s at %.1f ps, target %.1f, %d delay buffers" \
        $clock $round $root $mean $target $steps]
      if { $steps == 0 } {
        continue
      }
      if { $root == $clock } {
        set register_net [$block findNet ${clock}_regs]
        if { $register_net == "NULL" || [$register_net getFirstOutput] == "NULL" } {
          error "Clock tree: no register tree net ${clock}_regs with a driver"
        }
        set load_pin "[[[$register_net getFirstOutput] getInst] getName]/A"
      } else {
        set gate [[[$block findNet $root] getFirstOutput] getInst]
        set load_pin "[$gate getName]/CLK"
      }
      set inst [$block findInst [file dirname $load_pin]]
      lassign [$inst getLocation] x y
      rfib_delay_chain $load_pin $steps [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        "clkdelay_${clock}_${round}_[incr ::rfib_chain_count]"
      set changed 1
    }
    estimate_parasitics -placement
    if { !$changed } {
      break
    }
  }
}

# Late leaves of the register tree. In the south band one branch buffer feeds
# leaves over 120 um of wire, and the farthest came 100 ps after the mean.
# Those leaves take their clock from the nearest clock gate's input, which the
# gate tree brings there early, plus delay buffers to the mean.
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set clock_net [[$inst findITerm CLK] getNet]
    if { [[rfib_clock_root $clock_net] getName] == "clk" } {
      lappend gates $inst
    }
  }
}
set groups [rfib_clock_groups clk]
set target [rfib_mean_arrival [concat {*}[dict values $groups]]]
set leaves {}
foreach pin [dict get $groups clk] {
  set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
  dict lappend leaves [[$driver getInst] getName] $pin
}
set late {}
dict for {name pins} $leaves {
  set mean [rfib_mean_arrival $pins]
  if { $mean <= $target + 30 } {
    continue
  }
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set nearest {}
  set nearest_distance {}
  foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr { abs($gate_x - $x) + abs($gate_y - $y) }]
    if { $nearest_distance == {} || $distance < $nearest_distance } {
      set nearest $gate
      set nearest_distance $distance
    }
  }
  if { $nearest == {} || $nearest_distance > [rfib_um 60.0] } {
    continue
  }
  set old_net [[$inst findITerm A] getNet]
  [$inst findITerm A] connect [[$nearest findITerm CLK] getNet]
  estimate_parasitics -placement
  set new_mean [rfib_mean_arrival $pins]
  if { $new_mean >= $mean } {
    [$inst findITerm A] connect $old_net
    estimate_parasitics -placement
    continue
  }
  lappend late $name
}
# One delay buffer at a time, since a buffer in front of a leaf that hangs
# on a distant gate's net adds more than the 21 ps of the trunk
estimate_parasitics -placement
foreach name $late {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set steps 0
  set mean [rfib_mean_arrival [dict get $leaves $name]]
  while { $mean < $target - 15 && $steps < 6 } {
    rfib_delay_chain "$name/A" 1 [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      "clkdelay_leaf_[incr ::rfib_chain_count]"
    estimate_parasitics -placement
    set mean [rfib_mean_arrival [dict get $leaves $name]]
    incr steps
  }
  utl::info FLW 739 [format "Clock tree: late leaf %s on its nearest gate's clock, %d delay buffers, at %.1f ps, target %.1f" \
    $name $steps $mean $target]
}

# Lanes ahead of the registers by their own insertion delay
set register_mean [rfib_mean_arrival [concat {*}[dict values [rfib_clock_groups clk]]]]
set lane_arrival [rfib_mean_arrival [lmap name $lane_pins { string cat $name /clk }]]
set steps [expr { int(($register_mean - $lane_insertion - $lane_arrival) / 21.0 + 0.5) }]
utl::info FLW 735 [format "Clock tree: registers at %.1f ps, lanes' pins at %.1f plus %.1f inside, %d delay buffers" \
  $register_mean $lane_arrival $lane_insertion $steps]
if { $steps > 0 } {
  rfib_delay_chain clkbuf_lanes/A $steps $lane_centre clkdelay_lanes
}
estimate_parasitics -placement
set lane_arrival [rfib_mean_arrival [lmap name $lane_pins { string cat $name /clk }]]
utl::info FLW 736 [format "Clock tree: lanes' pins at %.1f ps, their registers at about %.1f" \
  $lane_arrival [expr { $lane_arrival + $lane_insertion }]]

# Clock pins within 50 ps at SS, which keeps them under the 60 ps limit at
# TT. A driver whose loads see more is replaced by the next larger buffer.
set split {}
for { set round 0 } { $round < 3 } { incr round } {
  set drivers {}
  set checked {}
  set pins [all_registers -clock [all_clocks] -clock_pins]
  while { [llength $pins] } {
    set pin [lindex $pins 0]
    set pins [lrange $pins 1 end]
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [get_property $pin slew_max] > 50 } {
      dict set drivers [$inst getName] $inst
    }

    # The buffers of the tree are checked at their inputs too
    if { [string match BUF* [[$inst getMaster] getName]] && ![dict exists $checked [$inst getName]] } {
      dict set checked [$inst getName] 1
      lappend pins [get_pins "[$inst getName]/A"]
    }
  }
  set resized 0
  dict for {name inst} $drivers {
    set position [lsearch -exact $sizes [[$inst getMaster] getName]]
    if { $position >= 0 && $position < [llength $sizes] - 1 } {
      replace_cell [get_cells [$inst getName]] [lindex $sizes [expr { $position + 1 }]]
      incr resized
      continue
    }

    # At the largest size, the farther half of the loads gets a buffer of its
    # own, once, since each split adds a stage to those loads
    if { [dict exists $split $name] } {
      continue
    }
    dict set split $name 1
    lassign [$inst getLocation] x y
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm getInst] == $inst } {
        continue
      }
      set box [$iterm getBBox]
      lappend loads [list [expr { abs([$box xMin] - $x) + abs([$box yMin] - $y) }] $iterm]
    }
    set loads [lsort -real -index 0 $loads]
    set far [lrange $loads [expr { [llength $loads] / 2 }] end]
    if { [llength $far] < 2 } {
      continue
    }
    set x_sum 0
    set y_sum 0
    set names {}
    foreach load $far {
      set iterm [lindex $load 1]
      set box [$iterm getBBox]
      set x_sum [expr { $x_sum + [$box xMin] }]
      set y_sum [expr { $y_sum + [$box yMin] }]
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set pins [get_pins $names]
    # A resize earlier in the round leaves the estimate stale for insert_buffer
    # (EST-0104, run r9's first attempt), so the parasitics are estimated again.
    estimate_parasitics -placement
    insert_buffer -buffer_cell $::rfib_delay_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [expr { $x_sum / [llength $far] / double($dbu) }] [expr { $y_sum / [llength $far] / double($dbu) }]] \
      -buffer_name "clkbuf_split_[incr ::rfib_chain_count]"
    incr resized
  }
  utl::info FLW 737 "Clock tree: slew round $round, [dict size $drivers] drivers over 50 ps, $resized resized or split"
  estimate_parasitics -placement
  if { $resized == 0 } {
    break
  }
}

detailed_placement
estimate_parasitics -placement
