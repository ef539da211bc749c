# Top after the tree: lane branch and balance, then repair

source $::env(RFIB_FLOW)/common/repair.tcl

# The clock groups' ideal latencies from placement go before the tree is timed
source [file join [file dirname $::env(RFIB_CLOCK_GROUPS)] clock_groups.tcl]
rfib_unset_clock_groups $::env(RFIB_CLOCK_GROUPS)
source $::env(RFIB_FLOW)/rfib/clock_tree.tcl

write_db $::env(RESULTS_DIR)/4_1_tree.odb

puts "Clock tree before repair"
report_clock_latency -include_internal_latency -clocks clk
report_clock_skew -include_internal_latency
report_worst_slack -max
report_worst_slack -min

# Repair, hold with the kit's hold cells only
repair_timing -setup -setup_margin $::env(RFIB_CTS_SETUP_MARGIN) -repair_tns 100 -verbose
rfib_repair_hold -hold_margin $::env(RFIB_CTS_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "Clock tree after repair"
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
