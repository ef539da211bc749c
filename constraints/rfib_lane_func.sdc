# rfib_lane, functional mode (times in ps, loads in fF)

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so they carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Scan is off in functional mode. scan_en comes straight from the top's port,
# so this matches the top's own case analysis. scan_mode reaches no lane logic,
# since the lane has no reset synchronizer, and is timed as a plain input.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets. The top drives every input from a register at the lane
# crossing, through up to 100 um of channel, and adds X and Y after the outputs
# before its own register. We give the top 400 ps for the first and 500 ps for
# the second, which leaves the lane its registered ports with room to spare.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set lane_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay {*}$core_edge -max 400 $lane_inputs
set_input_delay {*}$core_edge -min 0 $lane_inputs
set_output_delay {*}$core_edge -max 500 [all_outputs]
set_output_delay {*}$core_edge -min 0 [all_outputs]
