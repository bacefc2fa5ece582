# Partition clock tree

source flow/partition/settings.tcl
set corners {SS FF}
source flow/setup.tcl
source flow/checks.tcl
source flow/partition/report.tcl

# Read the placement
puts "cts: reading $build_dir/2_place.odb"
read_db $build_dir/2_place.odb
read_constraints $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Build the tree
puts "cts: clock tree"
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_slew $clock_max_slew
report_cts -out_file $build_dir/3_cts_tree.rpt

# Time the ports against the tree
# The boundary delays count from the registers' mean clock arrival, which exists only once the tree is built,
# so the constraints are read again.
set clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement
report_stage cts_before_repair

# Repair limits, setup and hold
puts "cts: repair"
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
check_placement
check_supplies {VDD VSS}

# Report the stage
estimate_parasitics -placement
report_stage cts
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/3_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/3_cts_hold.rpt

# Save the tree
write_db $build_dir/3_cts.odb
puts "cts: wrote $build_dir/3_cts.odb"
