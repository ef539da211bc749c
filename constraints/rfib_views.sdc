# rfib, for writing the Liberty views, one corner a session (times in ps, loads in fF)

# write_timing_model would count an input's driving cell into every arc from
# that port, the clock's insertion delay included, so this file sets none.
# Scan is left free, unlike in func, so that the views also carry the scan and
# test-mode arcs for the chip's shift mode.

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

# loads
set_load 10 [delete_from_list [all_outputs] [get_ports m_axis_*]]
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

# Resets are asynchronous, bounded to one period of their own clock and
# sampled by the synchronizers.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clk and ring_clk meet only in config_sync and status_sync
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
