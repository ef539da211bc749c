# Setup or hold slack of one stage's database at one corner, for stage_margins.py

set stage $::env(MARGIN_STAGE)
set check $::env(MARGIN_CHECK)
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(MARGIN_DB)

# Netlist size without fill, taps and decaps, so that stages can be compared
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  incr cells
}
puts "NETLIST cells $cells nets [llength [$block getNets]]"

# Sign-off reads the SPEF and then its SDC, which places the port budgets at
# the built tree's mean clock arrival and propagates the clocks.
if { $stage == "final" } {
  read_spef $::env(MARGIN_SPEF)
  set ::clock_tree_built 1
  source $::env(MARGIN_SDC)
}

# A stage is timed as the flow left it. The SDC that ORFS wrote at the end of
# the stage already holds what the hooks set (ideal memory or lane latencies
# at placement, propagated clocks and reference pins after the tree), so it
# needs no variables. It is read before the RC, as load_design does.
if { $stage != "final" } {
  read_sdc $::env(MARGIN_SDC)
  source $::env(MARGIN_RC)
  if { $stage == "grt" } {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

set propagated 0
set ideal 0
foreach clock [all_clocks] {
  if { [get_property $clock is_propagated] } {
    incr propagated
  } else {
    incr ideal
  }
}
puts "CLOCKS propagated $propagated ideal $ideal"

report_wns
report_tns
report_worst_slack -min

# Launch clock arrival of a path: at a register, the latest (setup) or
# earliest (hold) arrival at the clock pin that launched it. With an ideal
# clock we take the latency that the path carries (set on the pin by the SDC,
# or none), because the pin's own arrival also holds the unbuffered clock
# net's delay. A path from an input port launches at the port's own arrival,
# which is the input delay on top of the reference pin's clock arrival.
proc port_arrival { port side } {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set found ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while { [$paths has_next] } {
      set time [[$paths next] arrival]
      if { $found == "" || ($side == "max" && $time > $found) || ($side == "min" && $time < $found) } {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

proc register_arrival { path start side } {
  set pins [[$path path] pins]
  set index [lsearch -exact [lmap pin $pins { get_full_name $pin }] [get_full_name $start]]
  if { $index < 0 || $index + 1 >= [llength $pins] } {
    return ""
  }
  set vertex [lindex [[lindex $pins [expr { $index + 1 }]] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while { [$paths has_next] } {
    set clock_path [$paths next]
    if { ![regexp {\(clock (prop|ideal)\)} [$clock_path tag] -> kind] } {
      continue
    }
    set time [expr { $kind == "ideal" ? [$path source_clk_latency] : [$clock_path arrival] }]
    if { $found == "" || ($side == "max" && $time > $found) || ($side == "min" && $time < $found) } {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc launch_arrival { path side } {
  set start [get_property $path startpoint]
  set port [get_ports -quiet [get_full_name $start]]
  if { $port != "" } {
    set time [port_arrival $port $side]
  } else {
    set time [register_arrival $path $start $side]
  }
  return [expr { $time == "" ? "-" : [format %.3f [expr { $time * 1e12 }]] }]
}

# Launch arrival on the path from sign-off's startpoint to the endpoint
proc signoff_launch { start endpoint side } {
  set port [get_ports -quiet $start]
  if { $port != "" } {
    set time [port_arrival $port $side]
    return [expr { $time == "" ? "-" : [format %.3f [expr { $time * 1e12 }]] }]
  }
  set pin [get_pins -quiet $start]
  if { $pin == "" } {
    return "-"
  }
  set paths [find_timing_paths -path_delay $side -through $pin -to $endpoint -group_path_count 1 \
    -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return "-"
  }
  return [launch_arrival [lindex $paths 0] $side]
}

# Endpoint kind for the class table: the cell's master, or "port"
proc endpoint_cell { endpoint } {
  if { [get_ports -quiet [get_full_name $endpoint]] != "" } {
    return port
  }
  return [get_property [get_cells -of_objects $endpoint] ref_name]
}

# worst endpoints at sign-off, or the slack of the given ones
if { $stage == "final" } {
  set paths [find_timing_paths -path_delay $check -group_path_count $::env(MARGIN_COUNT) \
    -endpoint_path_count 1 -sort_by_slack]
} else {
  set endpoints {}
  set signoff_start [dict create]
  set unknown 0
  set listing [open $::env(MARGIN_ENDPOINTS)]
  foreach line [split [string trim [read $listing]] "\n"] {
    lassign [split $line "\t"] name start
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin == "" } {
      incr unknown
    } else {
      lappend endpoints $pin
      dict set signoff_start $name $start
    }
  }
  close $listing
  puts "$unknown endpoints of sign-off are not in this netlist"
  set paths [find_timing_paths -path_delay $check -to $endpoints -group_path_count [llength $endpoints] \
    -endpoint_path_count 1]
}

# Each line also holds the startpoint, the launch and capture clock arrivals,
# the data path from the launch clock pin (or input port) to the endpoint, the
# setup or hold time, and the launch clock arrival on sign-off's own path, so
# that the loss can be split into clock and data parts. What cannot be found
# is written as "-".
set rows {}
foreach path $paths {
  set endpoint [get_property $path endpoint]
  set launch [launch_arrival $path $check]
  set capture [format %.3f [expr { [$path target_clk_delay] * 1e12 }]]
  set data [expr { $launch == "-" ? "-" : [format %.3f [expr { [$path data_arrival_time] * 1e12 - $launch }]] }]
  lappend rows [list $endpoint [get_property $path slack] [get_full_name [get_property $path startpoint]] $launch \
    $capture $data [format %.3f [expr { [$path margin] * 1e12 }]]]
}

# A new path search frees the paths above, so sign-off's own paths are only
# looked for once those are written down.
set out [open $::env(MARGIN_OUT) w]
puts $out "endpoint\tslack\tstart\tlaunch\tcapture\tdata\tcheck\tsignoff_launch\tcell"
set unsplit 0
foreach row $rows {
  lassign $row endpoint slack start launch capture data setup_or_hold
  set name [get_full_name $endpoint]
  if { $stage == "final" || [dict get $signoff_start $name] == $start } {
    set launch_signoff $launch
  } else {
    set launch_signoff [signoff_launch [dict get $signoff_start $name] $endpoint $check]
  }
  if { $launch == "-" || $launch_signoff == "-" } {
    incr unsplit
  }
  puts $out [join [list $name $slack $start $launch $capture $data $setup_or_hold $launch_signoff \
    [endpoint_cell $endpoint]] "\t"]
}
close $out
puts "SPLIT paths [llength $rows] without launch clock $unsplit"
