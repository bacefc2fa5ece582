# Partition finish

source flow/partition/settings.tcl
set corners {SS FF}
source flow/setup.tcl
source flow/checks.tcl
source flow/partition/report.tcl

# Read the routed design
puts "finish: reading $build_dir/5_eco.odb"
read_db $build_dir/5_eco.odb
set clock_tree_built 1
read_constraints $sdc_file

# Fill the rows
puts "finish: fillers"
filler_placement $filler_cells
global_connect
check_placement
check_supplies {VDD VSS}

# Save the final design
# Extraction drops the router's patches from the session, so the design is saved before it.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $build_dir/6_final.v
puts "finish: wrote $build_dir/6_final.odb, 6_final.def and 6_final.v"

# Report the stage on extracted wires
extract_wires $build_dir/6_final.spef
report_stage finish
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/6_final_hold.rpt
