# rfib_lane, for writing the lane's Liberty views, one corner a session

# write_timing_model counts an input's driving cell into every arc from that
# port, the clock's included, which makes the top's hold look about 25 ps
# better than flat timing. This file therefore sets no driving cell. It also
# holds no scan pin, so that the views carry the scan arcs for the top's shift
# mode.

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

# loads
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set lane_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$core_edge -max 400 $lane_inputs
set_input_delay {*}$core_edge -min 0 $lane_inputs
set_output_delay {*}$core_edge -max 500 [all_outputs]
set_output_delay {*}$core_edge -min 0 [all_outputs]
