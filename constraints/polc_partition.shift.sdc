# polc_partition scan shift mode

# Shift clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan on
# Hold scan_en high, since this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Typical-only SRAM views
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# Partition boundary
# The top gets 6 ns of each crossing (60% of the period), so chains that pass from one partition to the next keep 2 ns for the wire between them.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set boundary_inputs [get_ports {rst_core_n down_* bcast_* ctl_* scan_in*}]
set_input_delay {*}$core_clock -max 6000 $boundary_inputs
set_input_delay {*}$core_clock -min 0 $boundary_inputs
set_output_delay {*}$core_clock -max 6000 [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]
