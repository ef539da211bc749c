# rfib_lane, for placement, clock tree and repair: functional timing with scan left live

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

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, as in func and shift
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set lane_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay {*}$core_edge -max 400 $lane_inputs
set_input_delay {*}$core_edge -min 0 $lane_inputs
set_output_delay {*}$core_edge -max 500 [all_outputs]
set_output_delay {*}$core_edge -min 0 [all_outputs]

# scan_en is left free here, unlike in func, so that the shift paths between
# chain neighbours get hold repair. It only switches at the 100 MHz test rate,
# so we give it ten cycles for setup and keep hold at the launch edge.
set_input_delay {*}$core_edge -max 4500 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# The clock groups' latencies are applied at the end of the floorplan step
# (flow/common/clock_groups.tcl) and removed before the tree is built.
