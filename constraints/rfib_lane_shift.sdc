# rfib_lane, scan shift and capture at 100 MHz (times in ps, loads in fF)

# core clock, driven by the tester
create_clock -name clk -period 10000 [get_ports clk]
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

# No pin is held by case analysis here. scan_en stays free, so that shift and
# capture cycles are both timed, and scan_mode reaches no lane logic.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Data ports keep their functional budgets. The scan ports get the top's
# 4.0 ns at its north pins plus 500 ps for the run down the vertical channel.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set data_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en scan_mode scan_in[*]}]]
set data_outputs [delete_from_list [all_outputs] [get_ports {scan_out[*]}]]
set_input_delay {*}$core_edge -max 400 $data_inputs
set_input_delay {*}$core_edge -min 0 $data_inputs
set_output_delay {*}$core_edge -max 500 $data_outputs
set_output_delay {*}$core_edge -min 0 $data_outputs
set_input_delay {*}$core_edge -max 4500 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
