# Flat timing of rfib with its four lanes, one mode and one corner per session
# Run by scripts/flat_timing.py, which sets the FLAT_* variables.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set root $::env(FLAT_ROOT)
set report_dir $::env(FLAT_REPORTS)
set with_parasitics [expr { $::env(FLAT_SPEF) != "" }]

# Kit cells and memories of the corner
source [file join [file dirname [info script]] corner_libraries.tcl]
set libraries [rfib_corner_libraries $corner]
foreach library $libraries {
  if { ![file readable $library] } {
    puts "FAIL flat_timing: missing $library"
    exit 1
  }
  read_liberty $library
}

# Netlists: the lane's defines the module that the top instantiates four times
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rfib

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
  if { [get_cells -quiet $lane] == "" } {
    puts "FAIL flat_timing: no instance $lane in the top"
    exit 1
  }
  if { [llength [get_cells -quiet $lane/*]] == 0 } {
    puts "FAIL flat_timing: $lane is linked as a black box, not as the lane netlist"
    exit 1
  }
}

if { $with_parasitics } {
  read_spef $::env(FLAT_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }

  # A SPEF that misses its instance leaves nets bare and the timing too
  # good, so every driver that has a load must be annotated. Unused memory
  # outputs and unread ports are listed too and are skipped.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  set bare {}
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if { $name == "" || [string match "Found *" $name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin != "" } {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    # An unconnected output (a dummy clock load) gives a NULL net
    if { $net == "" || $net == "NULL" } {
      continue
    }
    set loads 0
    set pins [$net connected_pin_iterator]
    while { [$pins has_next] } {
      set other [$pins next]
      if { [$other is_leaf] && [$other is_load] } {
        incr loads
      }
    }
    $pins finish
    if { $loads > 0 } {
      lappend bare $name
    }
  }
  if { [llength $bare] > 0 } {
    puts "FAIL flat_timing: [llength $bare] loaded drivers without parasitics, first [lindex $bare 0]"
    exit 1
  }
}

# Constraints of the mode on the built tree. A netlist without parasitics
# has no tree yet either, so its clocks stay ideal. The top's SDC knows only
# the spectrum buffers among the memories, so the lanes' memories get their
# own typical-view derate here, as in the lane's SDC.
set ::clock_tree_built $with_parasitics

# The port budgets count from the register nearest the clock's mean arrival
# (at_mean_arrival, from /opt/signoff/sdc.tcl). Flat, that mean would take in
# every lane flop as well, and give the ports another reference than the top's
# sign-off, which sees the lanes as macros. So each time the SDC sources the
# helper, its register list is cut down to the top's own cells.
proc keep_top_registers { command code result operation } {
  if { [file tail [lindex $command end]] != "sdc.tcl" || [info commands ::clock_arrival::latencies] == "" } {
    return
  }
  if { [info commands ::clock_arrival::every_latency] != "" } {
    rename ::clock_arrival::every_latency {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies { {skip {}} } {
    set found {}
    dict for {clock pins} [every_latency $skip] {
      dict for {pin corners} $pins {
        if { [[$pin instance] parent] == [sta::top_instance] } {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
trace add execution source leave keep_top_registers

read_sdc $root/constraints/rfib_$mode.sdc
trace remove execution source leave keep_top_registers
if { $with_parasitics && [info commands ::clock_arrival::every_latency] == "" } {
  puts "FAIL flat_timing: the SDC did not source the clock arrival helper, so its port budgets are not the top's"
  exit 1
}
if { [array exists ::clock_arrival::chosen] } {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "REFERENCE [string map {, " "} $key]"
  }
}
if { $with_parasitics } {
  set_propagated_clock [all_clocks]
}
foreach memory {fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}

# Results, in ps
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/${mode}_${corner}_hold.rpt

puts [format "FLAT %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f parasitics %s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns [expr { $with_parasitics ? "spef" : "none" }]]
