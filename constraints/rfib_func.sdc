# rfib, functional mode (times in ps, loads in fF)

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The spectrum buffers have a typical view only, so they carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Scan is off in functional mode. This also closes the reset bypass in
# reset_sync and leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [delete_from_list [all_outputs] [get_ports m_axis_*]]

# The output stream goes to the dedisperser, the farther neighbour.
set_load 20 [get_ports m_axis_*]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# west input stream
set_input_delay {*}$core_edge -max 350 [get_ports s_axis_*]
set_input_delay {*}$core_edge -min 0 [get_ports s_axis_*]

# east output stream
set_output_delay {*}$core_edge -max 500 [get_ports m_axis_*]
set_output_delay {*}$core_edge -min 0 [get_ports m_axis_*]

# register ring
set_input_delay {*}$ring_edge -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan chains, all on clk but the ring chain (bit 18)
set core_scan_in [delete_from_list [get_ports scan_in[*]] [get_ports {scan_in[18]}]]
set core_scan_out [delete_from_list [get_ports scan_out[*]] [get_ports {scan_out[18]}]]
set_input_delay {*}$core_edge -max 350 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 500 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ring_edge -max 4000 [get_ports {scan_in[18]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {scan_out[18]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[18]}]

# Both resets are asynchronous to their clocks and in this mode reach only the
# first flop of reset_sync. We bound each to one period of its own clock, so
# that a change is sampled within a cycle, and cut hold, since the
# synchronizer resolves either value.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# The clk and ring_clk domains meet only in config_sync and status_sync. The
# bank word is held while the request passes two bit_sync flops, so it must
# settle within one period of the faster clock. Hold across the crossing has no
# meaning and is cut.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
