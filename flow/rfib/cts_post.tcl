# Top after the tree: lane branch and balance, then repair

source $::env(RFIB_FLOW)/common/repair.tcl

source $::env(RFIB_FLOW)/rfib/clock_tree.tcl

write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Scan chains in clock order, each channel region one segment
source $::env(RFIB_FLOW)/common/scan.tcl
source $::env(RFIB_FLOW)/rfib/scan_regions.tcl
rfib_top_region_setup
proc top_scan_region { inst } {
  return [rfib_top_region {*}[$inst getLocation]]
}
rfib_scan_restitch {{16 top_scan_region} {17 top_scan_region} {18 top_scan_region}}
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/4_2_stitch.odb

# New hops can load functional outputs beyond the slew limit
repair_design_helper
detailed_placement
estimate_parasitics -placement

puts "Clock tree before repair"
report_clock_latency -include_internal_latency -clocks clk
report_clock_skew -include_internal_latency
report_worst_slack -max
report_worst_slack -min

# Repair, hold with the kit's hold cells only
repair_timing -setup -setup_margin $::env(RFIB_CTS_SETUP_MARGIN) -repair_tns 100 -verbose
rfib_repair_hold -hold_margin $::env(RFIB_CTS_HOLD_MARGIN) -si_margin $::env(SCAN_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "Clock tree after repair"
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
