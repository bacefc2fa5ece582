# polc_partition functional mode

# Core clock
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan off
# Hold scan_en low, since the functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]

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
# The top gets 500 ps of each registered input crossing and 545 ps of each output crossing. Inputs keep more of the
# cycle inside, because the down bus and the broadcast fan out to many registers behind their hold buffers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set boundary_inputs [get_ports {rst_core_n down_* bcast_* ctl_* scan_in*}]
set_input_delay {*}$core_clock -max 500 $boundary_inputs
set_input_delay {*}$core_clock -min 0 $boundary_inputs
set_output_delay {*}$core_clock -max 545 [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]
