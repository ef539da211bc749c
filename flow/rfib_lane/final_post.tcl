# Lane timing on the extracted parasitics, read for each corner

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_tns
report_wns
report_worst_slack -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout

# Spare list for the hand-off
source $::env(RFIB_FLOW)/common/spares.tcl
rfib_spares_list $::env(REPORTS_DIR)/spare_cells.txt
