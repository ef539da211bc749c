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

# worst endpoints at sign-off, or the slack of the given ones
set out [open $::env(MARGIN_OUT) w]
if { $stage == "final" } {
  set paths [find_timing_paths -path_delay $check -group_path_count $::env(MARGIN_COUNT) \
    -endpoint_path_count 1 -sort_by_slack]
} else {
  set endpoints {}
  set unknown 0
  foreach name [split [string trim [read [open $::env(MARGIN_ENDPOINTS)]]] "\n"] {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin == "" } {
      incr unknown
    } else {
      lappend endpoints $pin
    }
  }
  puts "$unknown endpoints of sign-off are not in this netlist"
  set paths [find_timing_paths -path_delay $check -to $endpoints -group_path_count [llength $endpoints] \
    -endpoint_path_count 1]
}
foreach path $paths {
  puts $out "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
}
close $out
