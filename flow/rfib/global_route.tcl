# Top repair on global-route parasitics, hold with the kit's hold cells only

source $::env(RFIB_FLOW)/common/repair.tcl
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Clock nets carry about a third less capacitance than the level's table
# gives them, which clocked every sink up to 59 ps late at FF and unevenly
estimate_parasitics -global_routing
source $::env(RFIB_FLOW)/rfib/clock_parasitics.tcl
rfib_clock_parasitics $::env(RESULTS_DIR)
repair_timing -setup -setup_margin $::env(RFIB_ROUTE_SETUP_MARGIN) -repair_tns 100 -verbose
rfib_repair_hold -hold_margin $::env(RFIB_ROUTE_HOLD_MARGIN) -si_margin $::env(SCAN_HOLD_MARGIN) -verbose

# Timing repair strings buffers that the first slew repair never saw
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# The stock script wrote the guides before this hook
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
