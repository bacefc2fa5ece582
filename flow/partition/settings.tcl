# Partition layout settings

set design polc_partition
set build_dir build/pnr/polc_partition
set macro_masters {fakeram_256x128 fakeram7_64x28}

# Floorplan
# Die and core sit on a 0.432 um grid, the least step shared by the site width and the M1, M4 and M5 track pitches,
# so mirrored copies at the top keep their pins on track. The core is 748 rows of 0.27 um.
set die_width 235.008
set die_height 203.04
set core_margin 0.54
# The utilization target counts the hold buffers and the clock tree still to come, about 1.6 points of the core,
# so the placed design may read up to two points below it.
set target_utilization 46.0
set utilization_tolerance 2.0
set min_band 15.0

# Macro columns
# Each column holds two fakeram_256x128 and faces one channel with its pin edge. The kit puts the pins on the
# macro's west edge, so R0 faces west and MY faces east.
# The two macros of a column stand two M4 pitches apart, since their M4 obstructions count as wide metal and
# need 0.072 um between them. Abutted, the lowest pin of the upper macro also lies too close to the lower
# macro's obstruction for its wire to keep that spacing.
set macro_bottom 17.28
set macro_gap 0.096
set gap_pin_clearance 0.2
set macro_halo 2.16
set columns {
    A 12.96  R0 {u_d_ram_0 u_d_ram_1}
    B 29.68  MY {u_d_ram_2 u_d_ram_3}
    C 62.64  R0 {u_r0_ram_0 u_r0_ram_1}
    D 79.36  MY {u_r0_ram_2 u_r0_ram_3}
    E 112.32 R0 {u_r1_ram_0 u_r1_ram_1}
    F 129.04 MY {u_r1_ram_2 u_r1_ram_3}
}

# Channels
# Core x ranges between the columns. Channel 3 is the inner edge and holds the lanes, the final mux,
# the prediction SRAM and all pins.
set channels {
    0 {0.54 12.96}
    1 {46.40 62.64}
    2 {96.08 112.32}
    3 {145.76 234.468}
}
set channel_macros {
    0 {u_d_ram_0 u_d_ram_1}
    1 {u_d_ram_2 u_d_ram_3 u_r0_ram_0 u_r0_ram_1}
    2 {u_r0_ram_2 u_r0_ram_3 u_r1_ram_0 u_r1_ram_1}
    3 {u_r1_ram_2 u_r1_ram_3}
}

# Pre-mux guides
# Each channel's pre-mux registers are held to a strip 2.16 um wide over the macros' height: mid-channel where
# macros face it from both sides, and close to column F in channel 3. The rest of each channel stays open to the
# mux gates, write repeaters and hold buffers.
set premux_strips {
    0 {5.67 7.83}
    1 {53.46 55.62}
    2 {103.14 105.30}
    3 {150.12 152.28}
}

# Prediction SRAM
# Pins face west to the prediction adder, close to the POL return pins.
set prediction_location {200.016 60.48}
set prediction_orientation R0

# Pins
# Every signal pin is on the east edge on M4, grouped by interface from north to south, with the clock at mid-height.
set pin_layer M4
set pin_edge right
set clock_pin clk_core
set pin_groups {
    down    {105.0 198.0} {down_valid down_kind* down_addr* down_data*}
    reset   {98.0 101.0}  {rst_core_n}
    control {88.0 97.0}   {ctl_*}
    bcast   {76.0 87.0}   {bcast_*}
    pol     {64.0 75.0}   {pol_* rpass_done ppass_done}
    sums    {16.0 63.0}   {sum_*}
    scan    {4.0 15.0}    {scan_*}
}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
# M1 and M2 rails, M5 straps over cells and macros, and the M5 straps as the partition's supply pins.
set supply_pin_layer M5
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.08

# Routing layers
set min_routing_layer M2
set max_routing_layer M5

# Placement
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*}

# Clock tree
# SLVT buffers keep the insertion delay short. Clock wires are estimated on M5, the layer that carries the trunks
# over the macro columns, whose resistance is well under the platform's figure for clock wires.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_wire_layer M5
set min_clock_layer M4
set clock_max_slew 50

# Clock trunk
# Horizontal layers are closed over the macro columns, so the trunk reaches channels 0 to 2 along the die's
# north and south edges and drops into each channel half at a tap. There no supply vias stop a wide M4 wire,
# which inside the rows steps down to M3 past the vias at every strap. The tree builder makes only the trees
# below the taps and the clock gates, and delay buffers then bring the trees close to the latest one.
# The three first buffers hang on the clock pin itself. A single root buffer in front of them cost a stage of
# about 26 ps at the slow corner on every sink. Without it the pin takes about 9 fF instead of 3, which costs
# the top's arms 4 to 8 ps.
# The trunk's nets are 0.12 um wide on M4 and M5, the next width these layers allow, which cuts their
# resistance by five. Each entry is {name x y parent}, the parent "pin" being the clock port.
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_rule_width {M4 0.12 M5 0.12}
set trunk_rule_spacing {M4 0.072 M5 0.072}
set clock_trunk {
    root_north  226.0  110.0  pin
    root_core   226.0  101.52 pin
    root_south  226.0   93.0  pin
    north_1     154.0  202.3  root_north
    north_2      60.0  202.3  north_1
    south_1     154.0    0.6  root_south
    south_2      60.0    0.6  south_1
}
# {tap x y parent}: one tap for each half of each channel, beside the channel's pre-mux strip. A clock gate
# hangs on the parent of its tap.
set clock_taps {
    tap_0_north    9.0  145.0 north_2
    tap_1_north   58.0  145.0 north_2
    tap_2_north  108.0  145.0 north_1
    tap_3_north  190.0  150.0 root_core
    tap_0_south    9.0   58.0 south_2
    tap_1_south   58.0   58.0 south_2
    tap_2_south  108.0   58.0 south_1
    tap_3_south  190.0   53.0 root_core
}
# Sinks go to the channel whose x range holds them, split at the middle of each pair of columns.
set tap_bounds {0 29.68 1 79.36 2 129.04 3 1e9}
# Subtrees below a tap stay shallow with clusters of up to 40 sinks within 60 um.
set cluster_size 40
set cluster_diameter 60
# One delay buffer takes about 22 ps at the slow corner.
set delay_buffer BUFx2_ASAP7_75t_L
set delay_buffer_ps 22.0
set balance_rounds 4
# Placement estimates see the trunk's wires only roughly, so the tree stage leaves groups within 30 ps of the
# latest as they are. On extracted wires the routed repair then pads groups more than 15 ps early.
set clock_allowance 30
set eco_clock_allowance 15

# Repair after the tree
# Hold is repaired at the slow and fast corners with a margin for the difference between estimated and
# extracted wires, and again on the routed design's extracted wires with a smaller one. The routed repair
# keeps a setup margin for the fillers and for a fresh extraction.
set hold_margin 5
set eco_setup_margin 25
set eco_hold_margin 3

# Routing
set route_adjustment 0.25
set route_seed 1

# Finish
# Each threshold's rows take fillers of the same implant.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Timing
set sdc_file constraints/polc_partition.func.sdc

# Revision
# A later floorplan revision overrides some of the settings above with its own.
if {[info exists ::env(REVISION)] && $::env(REVISION) ne "base"} {
    source flow/partition/$::env(REVISION).tcl
}
