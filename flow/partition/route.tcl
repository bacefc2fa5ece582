# Partition detailed routing

source flow/partition/settings.tcl
set corners {SS FF}
source flow/setup.tcl
source flow/checks.tcl
source flow/partition/report.tcl

# Read the global routes
puts "route: reading $build_dir/4_groute.odb"
read_db $build_dir/4_groute.odb
set clock_tree_built 1
read_constraints $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route in detail
puts "route: detailed route"
detailed_route -output_drc $build_dir/5_route_drc.rpt -or_seed $route_seed -verbose 1
check_antennas -report_file $build_dir/5_route_antennas.rpt

# Save the routed design
# Extraction drops the router's patches from the session, so the design is saved before it.
write_db $build_dir/5_route.odb
puts "route: wrote $build_dir/5_route.odb"

# Report the stage on extracted wires
extract_wires $build_dir/5_route.spef
report_stage route
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/5_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/5_route_hold.rpt
