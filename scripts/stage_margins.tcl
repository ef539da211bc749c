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

# parasitics of the stage
if { $stage != "place" } {
  set ::clock_tree_built 1
}
foreach rc_file $::env(RC_FILES) {
  source $rc_file
}
if { $stage == "final" } {
  read_spef $::env(MARGIN_SPEF)
}

# The SDC measures the mean clock arrival for the port budgets, so it is read
# again once the estimate knows which nets are clocks.
source $::env(MARGIN_SDC)
if { $stage == "grt" } {
  estimate_parasitics -global_routing
} elseif { $stage != "final" } {
  estimate_parasitics -placement
}
source $::env(MARGIN_SDC)

report_wns
report_tns
report_worst_slack -min

# Clock arrival at a register's clock pin, latest for setup and earliest for
# hold. An ideal clock launches at its edge, because the functional
# constraints set no latency, although the timer still carries the unbuffered
# net's delay to the pin. At an input port, the arrival is the input delay on
# top of its reference pin's clock arrival.
proc launch_arrival { start side } {
  set port [expr { [get_ports -quiet [get_full_name $start]] != "" }]
  set vertex ""
  if { $port } {
    set vertex [lindex [$start vertices] 0]
  } else {
    foreach property {is_register_clock is_clock} {
      foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $start]] {
        if { $vertex == "" && [get_property $pin direction] == "input" && [get_property $pin $property] } {
          set vertex [lindex [$pin vertices] 0]
        }
      }
    }
  }
  if { $vertex == "" } {
    return "-"
  }

  set found ""
  foreach transition [expr { $port ? {rise fall} : {rise} }] {
    set paths [$vertex path_iterator $transition $side]
    while { [$paths has_next] } {
      set path [$paths next]
      set time [$path arrival]
      if { !$port } {
        if { ![regexp {\(clock (prop|ideal)\)} [$path tag] -> kind] } {
          continue
        }
        if { $kind == "ideal" } {
          set time 0.0
        }
      }
      if { $found == "" || ($side == "max" && $time > $found) || ($side == "min" && $time < $found) } {
        set found $time
      }
    }
    $paths finish
  }
  return [expr { $found == "" ? "-" : [format %.3f [expr { $found * 1e12 }]] }]
}

# worst endpoints at sign-off, or the slack of the given ones
set out [open $::env(MARGIN_OUT) w]
set signoff_start [dict create]
if { $stage == "final" } {
  set paths [find_timing_paths -path_delay $check -group_path_count $::env(MARGIN_COUNT) \
    -endpoint_path_count 1 -sort_by_slack]
} else {
  set endpoints {}
  set unknown 0
  foreach line [split [string trim [read [open $::env(MARGIN_ENDPOINTS)]]] "\n"] {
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
  puts "$unknown endpoints of sign-off are not in this netlist"
  set paths [find_timing_paths -path_delay $check -to $endpoints -group_path_count [llength $endpoints] \
    -endpoint_path_count 1]
}

# Each line also holds the startpoint, the launch and capture clock arrivals,
# the data path from the launch clock pin (or input port) to the endpoint, the
# setup or hold time, and the launch clock arrival at the startpoint that
# sign-off found, so that the loss can be split into clock and data parts.
# What cannot be found is written as "-".
puts $out "endpoint\tslack\tstart\tlaunch\tcapture\tdata\tcheck\tsignoff_launch"
set unsplit 0
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set start [get_property $path startpoint]
  set launch [launch_arrival $start $check]
  set capture [format %.3f [expr { [$path target_clk_delay] * 1e12 }]]
  set data [expr { $launch == "-" ? "-" : [format %.3f [expr { [$path data_arrival_time] * 1e12 - $launch }]] }]
  set setup_or_hold [format %.3f [expr { [$path margin] * 1e12 }]]
  if { $stage == "final" } {
    set signoff_launch $launch
  } else {
    set other [get_pins -quiet [dict get $signoff_start $endpoint]]
    set port [get_ports -quiet [dict get $signoff_start $endpoint]]
    if { $other == "" && $port != "" } {
      set other [sta::get_port_pin $port]
    }
    set signoff_launch [expr { $other == "" ? "-" : [launch_arrival $other $check] }]
  }
  if { $launch == "-" || $signoff_launch == "-" } {
    incr unsplit
  }
  puts $out [join [list $endpoint [get_property $path slack] [get_full_name $start] $launch $capture $data \
    $setup_or_hold $signoff_launch] "\t"]
}
close $out
puts "SPLIT paths [llength $paths] without launch clock $unsplit"
