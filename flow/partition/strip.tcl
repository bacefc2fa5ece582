# Partition strip revision settings

# Build folder
set build_dir build/pnr/strip/polc_partition

# Floorplan
# The die loses 8.64 um of height, 720 rows of 0.27 um, and the columns keep their 168 um. The words between
# channels, the final mux and the prefetch buffer crowd the north band, and a first layout with both bands at
# about 12.6 um overflowed 2,747 gcell edges there and none in the south band. So the north band keeps the
# base's 17.12 um, the south band gives up the whole 8.64 um, and everything above it moves down by 8.64 um.
# The instance area of the base puts the final layout at about 47.6%.
set die_height 194.4
set target_utilization 47.6
set min_band 8.0

# Macro columns
set macro_bottom 8.64

# Prediction SRAM
set prediction_location {200.016 56.16}

# Pins
# The groups move down by 4.32 um, half the columns' step, which keeps the clock pin at mid-height between the
# reset and down groups. The sums keep their south end.
set pin_groups {
    down    {100.68 189.36} {down_valid down_kind* down_addr* down_data*}
    reset   {93.68 96.68}   {rst_core_n}
    control {83.68 92.68}   {ctl_*}
    bcast   {71.68 82.68}   {bcast_*}
    pol     {59.68 70.68}   {pol_* rpass_done ppass_done}
    sums    {16.0 58.68}    {sum_*}
    scan    {4.0 15.0}      {scan_*}
}

# Clock trunk
set clock_trunk {
    root_north  226.0  105.68 pin
    root_core   226.0   97.2  pin
    root_south  226.0   88.68 pin
    north_1     154.0  193.66 root_north
    north_2      60.0  193.66 north_1
    south_1     154.0    0.6  root_south
    south_2      60.0    0.6  south_1
}
set clock_taps {
    tap_0_north    9.0  136.36 north_2
    tap_1_north   58.0  136.36 north_2
    tap_2_north  108.0  136.36 north_1
    tap_3_north  190.0  141.36 root_core
    tap_0_south    9.0   49.36 south_2
    tap_1_south   58.0   49.36 south_2
    tap_2_south  108.0   49.36 south_1
    tap_3_south  190.0   44.36 root_core
}

# Scan chains
# The revision lays out the base's scan-inserted netlist, whose flip-flops are swapped and stitched in the base's
# order already.
set scan_inserted 1
