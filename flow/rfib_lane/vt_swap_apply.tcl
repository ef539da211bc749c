# Threshold swaps from vt_swap.tcl onto the routed database, wires untouched
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set list [open $::env(RESULTS_DIR)/6_1_vt_swap.txt]
set count 0
while { [gets $list line] >= 0 } {
  lassign $line name master
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst == "NULL" } {
    error "Vt swap: no instance $name"
  }
  $inst swapMaster [$db findMaster $master]
  incr count
}
close $list
puts "Vt swap: $count cells swapped on the routed database"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
