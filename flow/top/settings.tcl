# Top layout settings

set design polc_top
set build_dir build/pnr/polc_top
set partition_dir build/pnr/polc_partition
set macro_masters {fakeram7_256x256 fakeram7_64x256 fakeram7_128x64 fakeregfile_32x46}

# Floorplan
# The die is 1.4 times as wide as it is high, on the same 0.432 um grid as the partition. The logic's rows stand
# in the spine, so the channels around the partitions stay plain.
set die_width 592.704
set die_height 423.36
set target_aspect_ratio 1.4
set spine {249.264 0.54 343.44 422.82}
set max_channel_width 12.0

# Partitions
# West partitions are placed R0 and east ones MY, so each partition's pin edge faces the spine.
set partition_master polc_partition
set partition_lef $partition_dir/views/polc_partition.lef
set partition_libs [dict create SS $partition_dir/views/polc_partition_SS.lib FF $partition_dir/views/polc_partition_FF.lib]
set partitions {
    u_partition_0 {3.456 3.456}    R0
    u_partition_1 {3.456 216.864}  R0
    u_partition_2 {354.24 3.456}   MY
    u_partition_3 {354.24 216.864} MY
}

# Spine macros
# The kit puts the pins on the macro's west edge, so R0 faces west and MY faces east. The covariance SRAMs stand
# two at each end, the FIFO at mid-height on the west side and the integrator state on the east side.
set macro_halo 2.16
set spine_macros {
    u_covariance.u_cov_ram_0.u_macro        {249.264 0.576}   MY
    u_covariance.u_cov_ram_1.u_macro        {310.19 0.576}    R0
    u_covariance.u_cov_ram_2.u_macro        {249.264 338.784} MY
    u_covariance.u_cov_ram_3.u_macro        {310.19 338.784}  R0
    u_covariance.u_snapshot_ram.u_macro     {249.264 88.896}  MY
    u_link_receiver.u_fifo_ram_0.u_macro    {249.264 186.48}  MY
    u_link_receiver.u_fifo_ram_1.u_macro    {249.264 203.28}  MY
    u_link_receiver.u_fifo_ram_2.u_macro    {249.264 220.08}  MY
    u_integrator.u_state_ram.u_macro        {326.72 200.88}   R0
}

# Pins
# West and east pins are on M6 and north and south pins on M7, so that they run over the partitions.
set pin_groups {
    link  left   M6 {166.68 256.68} {clk_link rst_link_n link_*}
    cmd   right  M6 {166.68 256.68} {cmd_*}
    scan  top    M7 {262.0 331.0}   {scan_*}
    clock bottom M7 {6.0 30.0}      {clk_core rst_core_n}
}

# Port islands
# The corner's clock and reset pins, the link pins and the command link's ready lie about 240 um from the
# spine, too far for the pins' own drivers, so their buffers stand on short rows in the die's margin beside
# the pins, clear of the partitions' halo. Each island has its own taps and rails, and the placer is kept out
# of it. Its M5 straps are offset to fall inside it.
set port_islands {
    corner  {0.54 0.54 34.56 1.08}
    link    {0.54 166.32 1.296 257.04}
    command {591.408 166.32 592.164 257.04}
}
set island_m5_offset 0.12

# Clock feed corridor
# Left open, the global router may take the feed of about 240 um from the corner island to the spine's foot on
# M2 and M4, whatever set_net_routing asks, and the partitions' clock pins then come about 100 ps late. M2 to M5
# are closed along the south margin between the island and the spine, so that the feed runs on M6 and M7.
set feed_corridors {{34.56 0.0 249.264 3.456}}
set port_buffers {
    clk_core   BUFx24_ASAP7_75t_SL
    clk_link   BUFx8_ASAP7_75t_SL
    rst_core_n BUFx12f_ASAP7_75t_L
    rst_link_n BUFx6f_ASAP7_75t_L
    link_data* BUFx6f_ASAP7_75t_L
    link_type* BUFx6f_ASAP7_75t_L
    link_valid BUFx6f_ASAP7_75t_L
    cmd_ready  BUFx6f_ASAP7_75t_L
}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
# M1 and M2 rails and M5 straps in the spine, M6 straps across the die and M7 straps as the top's supply pins.
# M6 straps over a partition land on its M5 pins. Each partition draws about 92 mW, which sign-off takes in at
# one point, so the M6 straps across the die and the M7 straps over the partitions stand at 2.7 um. The M6
# offset puts one pair over the corner island, whose M5 straps join it, and their width, the widest that M6
# allows, halves the resistance of its 240 um feed from the spine. The M5 offset puts a pair over the middle
# of the FIFO's register files, which draw their current there, and the M5 width leaves room for two cuts in
# each via to the M4 rails and M6 straps.
set supply_pin_layer M7
set rail_width 0.018
set m5_strap {0.216 0.072 5.4 2.752}
set m6_strap {0.544 0.096 2.7 -0.038}
set m7_strap {0.544 0.128 10.8 2.7}
set partition_m7_pitch 2.7
set m6_m7_cut_pitch 0.078

# Routing layers
set min_routing_layer M2
set max_routing_layer M7

# Placement
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*}

# Clock tree
# The clk_core trunk and H-tree are built from placed buffers, with no riser segment longer than
# trunk_segment. The tree builder then makes only the trees of the top's own registers. Clock buffers are SLVT,
# as in the partition, so that both levels' trees keep step from corner to corner. Trunk wires take the
# narrowest wide width of M6 and M7 that their width table allows, which has a fifth of the resistance.
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_layers M6-M7
set trunk_width 0.16
set trunk_spacing 0.072
set trunk_segment 240.0
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_wire_layer M5
set min_clock_layer M4
set max_skew 30

# Tree balance
# Clock gate branches, free registers and the partitions' registers are balanced at the slow corner with
# buffers of about balance_step each.
# The partition's views give about 25 ps less clock latency inside it than flat timing over both levels
# finds at the slow corner, so the top's registers are balanced that much later than the views alone ask.
set balance_buffer BUFx4_ASAP7_75t_SL
set balance_step 20.0
set balance_lead 25.0
set balance_rounds 2
set max_balance_buffers 24

# Repair after the tree
# Hold is repaired at the slow and fast corners with a margin for the difference between estimated and
# extracted wires, and with a smaller one on extracted wires.
set hold_margin 10
set routed_hold_margin 5

# Slew margin of scan_en's tree at global route, in percent of the limit
# Built on estimated wires without it, the tree came out up to 4% over the limit on sign-off's extracted wires.
set scan_enable_slew_margin 15

# Routing
set route_adjustment 0.25
set route_seed 1

# Finish
# Each threshold's implant needs fillers of its own.
set filler_cells {}
foreach vt {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Timing
set sdc_file constraints/polc_top.func.sdc

# Revision
# A later floorplan revision overrides some of the settings above with its own.
if {[info exists ::env(REVISION)] && $::env(REVISION) ne "base"} {
    source flow/top/$::env(REVISION).tcl
}
