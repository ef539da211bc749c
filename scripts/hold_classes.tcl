# Hold cells of a database by the class of the pin that they protect, and the
# scan hops with their clock arrivals at one corner.
#
# A hold cell is an instance of the kit's hold-cell list (KIT_HOLD_CELLS),
# which is on the don't-use list for every step but hold repair. From each
# hold cell the script follows its output through further hold cells to the
# pins that end the chain, and gives the cell the class of those pins:
#   si      a scan flop's SI
#   d       a flop's D (or any other flop input but the clock)
#   macro   a macro or hardened block's input (scan_in* of a lane apart: lane_si)
#   enable  a clock gate's ENA or SE
#   port    an output port
#   logic   the input of a combinational cell
# A cell whose chain ends on pins of several classes counts as "mixed".
#
# With HOLD_SPEF and HOLD_SDC set, the design is timed at the one corner whose
# Liberty files are in HOLD_LIBERTY, and every scan hop (a flop's or port's
# output into a scan flop's SI, through buffers only) is listed with the clock
# arrival (early, rise) at the launching and the capturing flop, the hold
# slack at SI, the hold cells on the hop, and whether the hop crosses a
# clock-gate branch (the first clock gate above the flop's clock pin) or a leaf
# cluster (the cell that drives the flop's clock pin).
#
# env: HOLD_DB, HOLD_LIBERTY (list), HOLD_CELLS (list), HOLD_OUT (prefix);
#      optional HOLD_SPEF, HOLD_SDC
# writes: $HOLD_OUT.classes.tsv and, when timed, $HOLD_OUT.hops.tsv

foreach lib [split [string trim $::env(HOLD_LIBERTY)]] {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set hold_masters $::env(HOLD_CELLS)

proc is_hold_cell { inst } {
  return [expr { [lsearch -exact $::hold_masters [[$inst getMaster] getName]] >= 0 }]
}

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return {}
}

# Class of one load pin
proc pin_class { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  set name [$master getName]
  if { [$master isBlock] } {
    if { [string match scan_in* $pin] } {
      return lane_si
    }
    return macro
  }
  if { [string match ICG* $name] } {
    return enable
  }
  if { [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name] } {
    if { $pin == "SI" } {
      return si
    }
    return d
  }
  return logic
}

# End pins of the hold-cell chain that starts at inst, as a list of classes
proc chain_ends { inst } {
  set classes {}
  set net [output_net $inst]
  if { $net == {} } {
    return {}
  }
  if { [llength [$net getBTerms]] > 0 } {
    lappend classes port
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [is_hold_cell $load] } {
      lappend classes {*}[chain_ends $load]
    } else {
      lappend classes [pin_class $iterm]
    }
  }
  return $classes
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if { ![is_hold_cell $inst] } {
    continue
  }
  incr total
  set classes [lsort -unique [chain_ends $inst]]
  if { [llength $classes] == 1 } {
    set class [lindex $classes 0]
  } elseif { [llength $classes] == 0 } {
    set class unloaded
  } else {
    set class mixed
  }
  dict incr counts $class
}
set out [open $::env(HOLD_OUT).classes.tsv w]
puts $out "class\tcells"
foreach class {si lane_si d macro enable port logic mixed unloaded} {
  set n [expr { [dict exists $counts $class] ? [dict get $counts $class] : 0 }]
  puts $out "$class\t$n"
}
puts $out "total\t$total"
close $out
puts "HOLD cells $total [dict get [dict create {*}$counts]]"

if { ![info exists ::env(HOLD_SDC)] } {
  exit
}

# Scan hops, timed at the one loaded corner
if { [info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) != "" } {
  read_spef $::env(HOLD_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
if { ![info exists ::env(HOLD_SPEF)] || $::env(HOLD_SPEF) == "" } {
  source $::env(HOLD_RC)
  estimate_parasitics -placement
}

# The first clock gate above a clock pin, and the cell that drives it
proc clock_branch { iterm } {
  set net [$iterm getNet]
  set leaf {}
  while { $net != "NULL" } {
    set driver [driver_iterm $net]
    if { $driver == {} } {
      return [list root $leaf]
    }
    set inst [$driver getInst]
    if { $leaf == {} } {
      set leaf [$inst getName]
    }
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return [list [$inst getName] $leaf]
    }
    set input {}
    foreach candidate [$inst getITerms] {
      if { [$candidate isInputSignal] && [$candidate getNet] != "NULL" } {
        set input $candidate
      }
    }
    if { $input == {} } {
      return [list [$inst getName] $leaf]
    }
    set net [$input getNet]
  }
  return [list root $leaf]
}

proc clock_pin_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk} } {
      return $iterm
    }
  }
  return {}
}

proc pin_arrival { inst_name pin } {
  set value [get_property [get_pins $inst_name/$pin] arrival_min_rise]
  if { $value == "" || $value == "INF" || $value == "-INF" } {
    return NA
  }
  return $value
}

set out [open $::env(HOLD_OUT).hops.tsv w]
puts $out "capture\tlaunch\tlaunch_clock\tcapture_clock\tdifference\tslack\thold_cells\tbuffers\tcrosses_branch\tcrosses_leaf"
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if { $si == "NULL" || [$si getNet] == "NULL" } {
    continue
  }
  # walk back through buffers to the launching flop or port
  set net [$si getNet]
  set holds 0
  set buffers 0
  set launch {}
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      set launch port:[[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_iterm $net]
    if { $driver == {} } {
      set launch none
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [string match BUF* $master] || [string match HB* $master] } {
      incr buffers
      if { [is_hold_cell $source] } {
        incr holds
      }
      set net [[$source findITerm A] getNet]
      continue
    }
    set launch $source
    break
  }
  set capture_clock [clock_pin_of $inst]
  set capture_arrival [pin_arrival [$inst getName] [[$capture_clock getMTerm] getName]]
  lassign [clock_branch $capture_clock] capture_branch capture_leaf
  set slack [get_property [get_pins [$inst getName]/SI] slack_min]
  if { [string match port:* $launch] || $launch == "none" } {
    puts $out [join [list [$inst getName] $launch NA $capture_arrival NA $slack $holds $buffers NA NA] \t]
    continue
  }
  set launch_clock [clock_pin_of $launch]
  if { $launch_clock == {} } {
    puts $out [join [list [$inst getName] [$launch getName] NA $capture_arrival NA $slack $holds $buffers NA NA] \t]
    continue
  }
  set launch_arrival [pin_arrival [$launch getName] [[$launch_clock getMTerm] getName]]
  lassign [clock_branch $launch_clock] launch_branch launch_leaf
  if { $launch_arrival == "NA" || $capture_arrival == "NA" } {
    set difference NA
  } else {
    set difference [format %.1f [expr { $capture_arrival - $launch_arrival }]]
  }
  puts $out [join [list [$inst getName] [$launch getName] $launch_arrival $capture_arrival $difference \
    $slack $holds $buffers [expr { $launch_branch != $capture_branch }] [expr { $launch_leaf != $capture_leaf }]] \t]
}
close $out
puts "HOPS written to $::env(HOLD_OUT).hops.tsv"
