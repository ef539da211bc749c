# Lane repair after legalization

# The stock script has just loaded the kit's RC table again
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Legalization moved cells far enough to break about 150 slew limits
repair_design_helper
repair_timing_helper -setup
detailed_placement
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
