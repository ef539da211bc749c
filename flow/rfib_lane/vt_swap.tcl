# Lane setup closure on the routed database: RVT cells on failing paths become LVT
#
# Global route estimates the read-return bus into the refresh engine about
# 100 ps short of extraction, and its repair at 60 ps of margin still left
# -45 ps (run r5). An RVT and an LVT cell of one size share footprint and
# pins, so the swap leaves every wire as it is.

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_vt_swap.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_vt_swap.spef
}

set swapped {}
for { set round 1 } { $round <= 10 } { incr round } {
  set setup [worst_slack -max]
  puts [format "Vt swap round %d: setup %.1f ps, hold %.1f ps" $round $setup [worst_slack -min]]
  if { $setup >= 0 } {
    break
  }
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] } {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if { ![regexp {^(.*)_ASAP7_75t_R$} $master -> base] } {
        continue
      }
      set faster [lindex [get_lib_cells */${base}_ASAP7_75t_L] 0]
      if { $faster == "" } {
        continue
      }
      replace_cell $inst $faster
      lappend swapped [list [get_full_name $inst] $master]
      incr changed
    }
  }
  if { $changed == 0 } {
    break
  }
}

# Faster cells can break hold elsewhere, so every swap is undone if it does
set hold [worst_slack -min]
if { $hold < 0 } {
  puts [format "Vt swap: hold %.1f ps, swaps undone" $hold]
  foreach entry $swapped {
    lassign $entry name master
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
  set swapped {}
}
puts [format "Vt swap: %d cells to LVT, setup %.1f ps, hold %.1f ps" [llength $swapped] \
  [worst_slack -max] [worst_slack -min]]

# Extraction reorders the wires in the database, and the GDS writer then
# drops short segments of them, so the swaps go onto a fresh copy of the
# routed database in a session of its own.
set list [open $::env(RESULTS_DIR)/6_1_vt_swap.txt w]
foreach entry $swapped {
  lassign $entry name master
  puts $list "$name [get_property [get_cells $name] ref_name]"
}
close $list
exec openroad -no_init -no_splash -exit $::env(RFIB_FLOW)/rfib_lane/vt_swap_apply.tcl >@ stdout 2>@ stderr
