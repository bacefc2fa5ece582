# polc_top functional mode

# Clocks
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_link -period 1250 [get_ports clk_link]
set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_link}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_link}]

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
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeram7_128x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Input link, clk_link
source /opt/signoff/sdc.tcl
set link_clock [at_mean_arrival clk_link]
set link_inputs [get_ports {link_data* link_type* link_valid}]
set_input_delay {*}$link_clock -max 560 $link_inputs
set_input_delay {*}$link_clock -min 0 $link_inputs
set_output_delay {*}$link_clock -max 560 [get_ports link_ready]
set_output_delay {*}$link_clock -min 0 [get_ports link_ready]

# Command link, clk_core
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 365 [get_ports cmd_ready]
set_input_delay {*}$core_clock -min 0 [get_ports cmd_ready]
set_output_delay {*}$core_clock -max 365 [get_ports {cmd_data* cmd_type* cmd_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {cmd_data* cmd_type* cmd_valid}]

# Scan ports
# Time each chain's ports with the link of its own clock, because the last flop of a chain still toggles its output in this mode.
set_input_delay {*}$link_clock -max 560 [get_ports {scan_in[0]}]
set_input_delay {*}$link_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$link_clock -max 560 [get_ports {scan_out[0]}]
set_output_delay {*}$link_clock -min 0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 365 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 365 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# Asynchronous resets
# Bound each raw reset to one core period up to its synchronizers' first stages, so that every domain sees an edge within one cycle of the others. The inputs have no clock, so hold is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]

# Link and core crossings
# Bound the FIFO's Gray pointers and the reset flags beside them to one core period between the domains, so that the far side samples at most one changing pointer bit. The clocks are asynchronous, so hold is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
