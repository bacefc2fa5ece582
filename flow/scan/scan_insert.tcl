# Standalone scan insertion

source flow/$::env(SCAN_LEVEL)/settings.tcl
set build_dir $::env(SCAN_DIR)
source flow/setup.tcl
file mkdir $build_dir

# Read the partition's abstract at the top
if {[info exists partition_master]} {
    read_lef $::env(SCAN_PARTITION_LEF)
}

# Read the floorplan
puts "scan: reading $::env(SCAN_FLOORPLAN)"
read_def $::env(SCAN_FLOORPLAN)
set start [clock milliseconds]

# Swap the flip-flops
source flow/scan/scan_swap.tcl
puts "scan: swap took [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Place globally
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -density $place_density
puts "scan: global placement done at [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Stitch the chains
set stitch_start [clock milliseconds]
source flow/scan/scan_stitch.tcl
puts "scan: stitch took [expr {([clock milliseconds] - $stitch_start) / 1000.0}] s"

# Save the scan-inserted design
write_def $build_dir/scan.def
write_verilog -remove_cells $tap_master $build_dir/scan.v
puts "scan: wrote $build_dir/scan.def and $build_dir/scan.v"
