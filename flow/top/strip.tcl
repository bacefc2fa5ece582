# Top strip revision settings

# Build folders
set build_dir build/pnr/strip/polc_top
set partition_dir build/pnr/strip/polc_partition
set partition_lef $partition_dir/views/polc_partition.lef
set partition_libs [dict create SS $partition_dir/views/polc_partition_SS.lib FF $partition_dir/views/polc_partition_FF.lib]

# Floorplan
# The die cedes 17.28 um along its north edge and keeps its width.
set die_height 406.08
set target_aspect_ratio 1.46
set spine {249.264 0.54 343.44 405.54}

# Partitions
# The north partitions stand the 10.368 um channel above the south ones, which are 194.4 um high.
set partitions {
    u_partition_0 {3.456 3.456}    R0
    u_partition_1 {3.456 208.224}  R0
    u_partition_2 {354.24 3.456}   MY
    u_partition_3 {354.24 208.224} MY
}

# Spine macros
# The covariance SRAMs at the north end move down with the edge. The FIFO and the integrator state stay beside
# the link and command pins, which keep their coordinates.
set spine_macros {
    u_covariance.u_cov_ram_0.u_macro        {249.264 0.576}   MY
    u_covariance.u_cov_ram_1.u_macro        {310.19 0.576}    R0
    u_covariance.u_cov_ram_2.u_macro        {249.264 321.504} MY
    u_covariance.u_cov_ram_3.u_macro        {310.19 321.504}  R0
    u_covariance.u_snapshot_ram.u_macro     {249.264 88.896}  MY
    u_link_receiver.u_fifo_ram_0.u_macro    {249.264 186.48}  MY
    u_link_receiver.u_fifo_ram_1.u_macro    {249.264 203.28}  MY
    u_link_receiver.u_fifo_ram_2.u_macro    {249.264 220.08}  MY
    u_integrator.u_state_ram.u_macro        {326.72 200.88}   R0
}

# Pins
# The link and command pins keep the base's coordinates, centred on its mid-height.
set side_pin_centre 211.68

# Scan chains
# The revision lays out the base's scan-inserted netlist, whose flip-flops are swapped and stitched in the base's
# order already.
set scan_inserted 1
