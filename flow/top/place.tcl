# Top placement

source flow/top/settings.tcl
source flow/setup.tcl
source flow/checks.tcl

# Read the floorplan and the partition's model
read_lef $partition_lef
read_liberty [dict get $partition_libs SS]
read_db $build_dir/1_floorplan.odb
read_constraints $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place globally against timing
puts "place: global placement at density $place_density"
global_placement -timing_driven -density $place_density

# Stitch the scan chains
# The chains follow the first placement, and the repair below buffers scan_en like any other wide net.
if {![info exists scan_inserted]} {
    source flow/scan/scan_stitch.tcl
}

# Repair slew, load and setup, then legalize
# Pins are not swapped, so the placed netlist keeps the synthesized logic and stays quick to prove equal to the RTL.
puts "place: repair"
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
puts "place: legalize and check"
detailed_placement
check_placement
check_macros
check_supplies {VDD VSS}
check_endpoints $build_dir/unconstrained.rpt

# Report the spine's utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $spine {expr {round($value * $dbu)}}] spine_left spine_bottom spine_right spine_top
set spine_area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= $spine_left && [$box xMax] <= $spine_right} {
        set spine_area [expr {$spine_area + double([$box dx]) * [$box dy]}]
    }
}
puts [format "place: spine utilization %.1f%%, cells, taps and macros over the spine" \
    [expr {100.0 * $spine_area / (double($spine_right - $spine_left) * ($spine_top - $spine_bottom))}]]

# Report timing at the slow corner
# Clocks are ideal until the tree is built, so paths to and from a partition are estimates.
puts "place: timing at the slow corner"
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
