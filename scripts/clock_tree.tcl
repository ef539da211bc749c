# Clock insertion delay and skew of a final netlist, one corner a session
# env: CLOCK_CORNER (SS, TT, FF), CLOCK_SDC, CLOCK_LANE_NETLIST, CLOCK_LANE_SPEF,
#      and for the top CLOCK_TOP_NETLIST, CLOCK_TOP_SPEF (empty for the lane alone)

proc fail { message } {
  puts "FAIL clock_tree: $message"
  exit 1
}

set corner $::env(CLOCK_CORNER)
set top_netlist $::env(CLOCK_TOP_NETLIST)

# Kit cells and memories of the corner
source [file join [file dirname [info script]] corner_libraries.tcl]
set libraries [rfib_corner_libraries $corner]
foreach file [list {*}$libraries $::env(CLOCK_LANE_NETLIST) $::env(CLOCK_LANE_SPEF) $::env(CLOCK_SDC)] {
  if { ![file readable $file] } {
    fail "missing $file"
  }
}
foreach library $libraries {
  read_liberty $library
}

# Netlists and parasitics
read_verilog $::env(CLOCK_LANE_NETLIST)
if { $top_netlist != "" } {
  foreach file [list $top_netlist $::env(CLOCK_TOP_SPEF)] {
    if { ![file readable $file] } {
      fail "missing $file"
    }
  }
  read_verilog $top_netlist
  link_design rfib
  read_spef $::env(CLOCK_TOP_SPEF)
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $::env(CLOCK_LANE_SPEF)
  }
  set level rfib
} else {
  link_design rfib_lane
  read_spef $::env(CLOCK_LANE_SPEF)
  set level rfib_lane
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Latest rising arrival at every register and memory clock pin
set unclocked {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  set memories {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" || $arrival > 1e20 } {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if { [string match fake* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend memories $arrival
    } else {
      lappend flops $arrival
    }
  }
  if { [llength $flops] == 0 } {
    fail "no register on clock $name"
  }
  set flops [lsort -real $flops]
  set line [format "CLOCK %s %s %s flops %d insertion %.1f to %.1f skew %.1f" $level $corner $name \
    [llength $flops] [lindex $flops 0] [lindex $flops end] [expr { [lindex $flops end] - [lindex $flops 0] }]]
  if { [llength $memories] > 0 } {
    set memories [lsort -real $memories]
    append line [format " memories %d at %.1f to %.1f" [llength $memories] [lindex $memories 0] [lindex $memories end]]
  }
  puts $line
}

# Every register but the spare flops must have its clock, pin by pin. A
# spare flop's clock pin is tied low until an ECO uses it (spare_NN_flop, in
# each lane at the top).
set clocked_pins [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    dict set clocked_pins [get_full_name $pin] 1
  }
}
set registers 0
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if { [regexp {(^|/)spare_\d+_flop/CLK$} $name] } {
    incr spare_flops
  } elseif { ![dict exists $clocked_pins $name] } {
    lappend unclocked $name
  } else {
    incr registers
  }
}
if { [llength $unclocked] > 0 } {
  fail "[llength $unclocked] register clock pins without a clock arrival, such as [lindex $unclocked 0]"
}
puts "PASS clock_tree: $level $corner, $registers register clock pins clocked, $spare_flops spare flops left out"
