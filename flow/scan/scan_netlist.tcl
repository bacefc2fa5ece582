# Scan-inserted netlist

source flow/$::env(SCAN_LEVEL)/settings.tcl
source flow/setup.tcl

# Read the partition's abstract at the top
if {[info exists partition_master]} {
    read_lef $partition_lef
}

# Read the synthesized netlist
puts "scan: reading $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design $design

# Swap the flip-flops and stitch them in the layout's order
# Without placement or repair, the result depends only on the netlist and the order, so two layouts that share
# a scan-inserted netlist write the same file here.
set build_dir $::env(SCAN_DIR)
file mkdir $build_dir
source flow/scan/scan_swap.tcl
set scan_order $::env(SCAN_ORDER)
source flow/scan/scan_stitch.tcl

# Save the netlist
write_verilog $build_dir/scan.v
puts "scan: wrote $build_dir/scan.v"
