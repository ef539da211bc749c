# Lane repair after legalization

# The stock script has just loaded the kit's RC table again
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# The stock script sets no don't-use list, and each session starts without
# one, so the repairs below could otherwise pick a hold cell or any kit
# don't-use cell.
set_dont_use $::env(DONT_USE_CELLS)

# Legalization moved cells far enough to break about 150 slew limits
repair_design_helper
set ::env(SETUP_SLACK_MARGIN) $::env(LANE_PLACE_SETUP_MARGIN)
repair_timing_helper -setup
detailed_placement
utl::info FLW 12 "Placement violations [check_placement -verbose]."

# Repair buffers come without supply connections
global_connect
estimate_parasitics -placement

report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
