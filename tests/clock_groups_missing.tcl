# Clock groups on a lane database, from the table and from a copy short of one gate and one memory
# GROUPS_DB=2_1_floorplan.odb GROUPS_WORK=DIR openroad -no_init -exit tests/clock_groups_missing.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
if { ![info exists ::env(FLOW_HOME)] } {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source $root/scripts/corner_libraries.tcl
foreach library [rfib_corner_libraries SS] {
  read_liberty $library
}
read_db $::env(GROUPS_DB)
create_clock -name clk -period 1000 [get_ports clk]
source $root/constraints/clock_groups.tcl

# The table as it stands
set table $root/constraints/rfib_lane_clock_groups.tcl
if { [catch { rfib_apply_clock_groups $table } message] } {
  puts "table: error $message"
} else {
  puts "table: applied"
}

# Short of the window engine's gate and bank 7's memory
set short [file join $::env(GROUPS_WORK) short_clock_groups.tcl]
set in [open $table]
set out [open $short w]
foreach line [split [read $in] "\n"] {
  if { [string match *u_window/u_gate/u_icg* $line] || [string match *g_bank\\\[7\\\]* $line] } {
    continue
  }
  puts $out $line
}
close $in
close $out
rfib_unset_clock_groups
if { [catch { rfib_apply_clock_groups $short } message] } {
  puts "short table: error $message"
} else {
  puts "short table: applied"
}
