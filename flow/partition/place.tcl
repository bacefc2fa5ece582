# Partition placement

source flow/partition/settings.tcl
source flow/setup.tcl
source flow/checks.tcl

# Read the floorplan
read_db $build_dir/1_floorplan.odb
read_constraints $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place globally against timing
puts "place: global placement at density $place_density"
global_placement -timing_driven -density $place_density

# Stitch the scan chains
# The chains follow the first placement, and their ports get buffers below like every other port.
if {![info exists scan_inserted]} {
    source flow/scan/scan_stitch.tcl
}

# Buffer the ports
# Every port meets the logic through a buffer. The port buffering passes over scan_en, which the functional
# constraints hold constant, so it gets its buffer by name and repair then fans it out.
puts "place: port buffers"
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net scan_en -buffer_name scan_en_buffer -net_name scan_en_buffered

# Repair slew, load and setup, then legalize
# Pins are not swapped, so the placed netlist keeps the synthesized logic and stays quick to prove equal to the RTL.
puts "place: repair"
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -skip_pin_swap
puts "place: legalize and check"
detailed_placement
check_placement
check_macros
check_supplies {VDD VSS}
check_endpoints $build_dir/unconstrained.rpt

# Report utilization and timing at the slow corner
puts "place: timing at the slow corner"
report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/2_place_setup.rpt
report_checks -path_delay max -digits 1

# Save the placement
write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def
write_verilog -remove_cells $tap_master $build_dir/2_place.v
puts "place: wrote $build_dir/2_place.odb"

# Write the abstract and slow-corner model for the top
# Both rest on ideal clocks and placement estimates, so the top's timing through a partition is an estimate.
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
write_timing_model $build_dir/$design.lib
puts "place: wrote $build_dir/$design.lef and $build_dir/$design.lib"
