# Top global routing

source flow/top/settings.tcl
set corners {SS FF}
source flow/setup.tcl
source flow/checks.tcl
source flow/top/report.tcl

# Read the clock tree and the partition's views
read_lef $partition_lef
foreach corner $corners {
    read_liberty -corner $corner [dict get $partition_libs $corner]
}
puts "groute: reading $build_dir/3_cts.odb"
read_db $build_dir/3_cts.odb
set clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# Route globally
puts "groute: global route"
global_route -congestion_report_file $build_dir/4_congestion.rpt
estimate_parasitics -global_routing
report_stage groute_before_repair

# Repair on the routes
# Both modes hold scan_en constant, which leaves its tree without slews in the router's timer, while sign-off
# judges them. The case is lifted for a first repair of slew and load, with a margin for the routed wires, and
# set again as the functional constraints have it.
puts "groute: repair"
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $scan_enable_slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/4_congestion_repaired.rpt
check_placement

# Report the stage
estimate_parasitics -global_routing
report_stage groute
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/4_groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/4_groute_hold.rpt

# Save the routes
write_db $build_dir/4_groute.odb
puts "groute: wrote $build_dir/4_groute.odb"
