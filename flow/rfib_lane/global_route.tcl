# Lane repair on global-route parasitics, hold with the kit's hold cells only

source $::env(RFIB_FLOW)/common/repair.tcl

# Repair buffers on the bank buses can land over the 84 um macros, more than
# the legalizer's default 100 rows from the nearest row, so we let it move them
# up to 400 rows.
set legal_reach {2000 400}
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

repair_design_helper
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
set ::env(SETUP_SLACK_MARGIN) $::env(LANE_ROUTE_SETUP_MARGIN)
repair_timing_helper -setup
rfib_repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) -si_margin $::env(SCAN_HOLD_MARGIN) -verbose

# Timing repair strings buffers that the first slew repair never saw
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# The stock script wrote the guides before this hook
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
