# Top detailed routing

source flow/top/settings.tcl
set corners {SS FF}
source flow/setup.tcl
source flow/checks.tcl
source flow/top/report.tcl

# Read the global routes and the partition's views
read_lef $partition_lef
foreach corner $corners {
    read_liberty -corner $corner [dict get $partition_libs $corner]
}
puts "route: reading $build_dir/4_groute.odb"
read_db $build_dir/4_groute.odb
set clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route in detail
puts "route: detailed route"
detailed_route -output_drc $build_dir/5_route_drc.rpt -or_seed $route_seed -verbose 1

# Check the antenna rules
# The kit's technology file states none, so the check is expected to find nothing.
check_antennas -report_file $build_dir/5_route_antennas.rpt

# Repair timing on extracted wires
puts "route: repair on extracted wires"
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -hold_margin $routed_hold_margin -repair_args -skip_pin_swap -hold_args -skip_pin_swap
check_antennas -report_file $build_dir/5_route_antennas.rpt
detailed_route -check_only -output_drc $build_dir/5_route_drc.rpt

# Route again the nets of the violations left
# A wide trunk wire that must narrow near a pin is written as a taper, and one that narrows on M7 is not a
# rectangle. Each net of a violation is routed anew, and every other wire stays where it is.
set channel [open $build_dir/5_route_drc.rpt]
set violation_nets [lsort -unique [regexp -all -inline -line {net:\S+} [read $channel]]]
close $channel
if {[llength $violation_nets]} {
    foreach name $violation_nets {
        set net [[ord::get_db_block] findNet [string range $name 4 end]]
        odb::dbWire_destroy [$net getWire]
    }
    puts "route: [llength $violation_nets] nets of violations routed again"
    detailed_route -output_drc $build_dir/5_route_drc.rpt -or_seed $route_seed -verbose 1
    check_antennas -report_file $build_dir/5_route_antennas.rpt
    detailed_route -check_only -output_drc $build_dir/5_route_drc.rpt
}
set channel [open $build_dir/5_route_drc.rpt]
puts "route: [regexp -all -line {^violation type} [read $channel]] router violations"
close $channel

# Save the routed design
# Extraction drops the router's patches from the session, so the design is saved before it.
write_db $build_dir/5_route.odb
puts "route: wrote $build_dir/5_route.odb"

# Report the stage on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_stage route
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/5_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/5_route_hold.rpt
