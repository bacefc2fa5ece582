# Partition floorplan

source flow/partition/settings.tcl
source flow/setup.tcl
source flow/checks.tcl
file mkdir $build_dir

# Read the netlist and constraints
puts "floorplan: reading $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design $design
read_constraints $sdc_file

# Make the die, core and rows
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
    [expr {$core_right - $core_margin}] [expr {$core_top - $core_margin}]]

# Swap the flip-flops for scan flip-flops
if {![info exists scan_inserted]} {
    source flow/scan/scan_swap.tcl
}

# Place the macro columns
# The lower macro of each column sits on the band's edge and the upper one a small gap above it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {column x orientation names} $columns {
    set y $macro_bottom
    foreach name $names {
        set macro [find_macro u_coef_read.$name.u_macro]
        place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact
        $macro setPlacementStatus FIRM
        set macro_top [expr {$y + [[$macro getMaster] getHeight] / double($dbu)}]
        set y [expr {$macro_top + $macro_gap}]
    }
    puts "floorplan: column $column at x $x ($orientation): $names"

    # Close the gap to routing
    # Only the pins' edge stays open, where the lowest pin of the upper macro leaves. Elsewhere the global
    # router would count the gap's tracks as a way across the column that no wire can take.
    set width [expr {[[$macro getMaster] getWidth] / double($dbu)}]
    if {$orientation eq "R0"} {
        set left [expr {$x + $gap_pin_clearance}]
        set right [expr {$x + $width}]
    } else {
        set left $x
        set right [expr {$x + $width - $gap_pin_clearance}]
    }
    set gap_bottom [expr {$macro_bottom + [[$macro getMaster] getHeight] / double($dbu)}]
    foreach layer {M1 M2 M3 M4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {round($left * $dbu)}] [expr {round($gap_bottom * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round(($gap_bottom + $macro_gap) * $dbu)}]
    }
}

# Place the prediction SRAM
set macro [find_macro u_prediction.u_prediction_ram.u_macro]
place_macro -macro_name [$macro getName] -location $prediction_location -orientation $prediction_orientation -exact
$macro setPlacementStatus FIRM
check_macros

# Guide each pre-mux to its channel
# Placement alone pulls some pre-mux registers towards the final mux, so each channel's registers get a region.
# The placer keeps other cells out of a region, which is why it is only a narrow strip.
foreach {channel strip} $premux_strips {
    lassign $strip left right
    set region [odb::dbRegion_create $block channel_$channel]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($macro_bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($macro_top * $dbu)}]
    set group [odb::dbGroup_create $region channel_$channel]
    foreach inst [$block getInsts] {
        if {[regexp "(^|\[./\])u_channel_$channel\[./\]" [$inst getName]]} {
            $group addInst $inst
        }
    }
    if {[llength [$group getInsts]] == 0} {
        error "floorplan: no cells of u_channel_$channel"
    }
    puts "floorplan: channel $channel pre-mux, [llength [$group getInsts]] cells in x $left to $right um"
}

# Cut the rows and insert taps
puts "floorplan: taps every $tap_distance um, rows $macro_halo um clear of the macros"
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
puts "floorplan: power grid"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
define_pdn_grid -name macros -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen
check_supplies {VDD VSS}

# Place the pins by interface
set grouped {}
foreach {group range patterns} $pin_groups {
    set names [lmap port [get_ports $patterns] {get_full_name $port}]
    lappend grouped {*}$names
    set_io_pin_constraint -pin_names $names -region $pin_edge:[join $range -]
    puts "floorplan: pins $group, [llength $names] on the $pin_edge edge from [lindex $range 0] to [lindex $range 1] um"
}
set loose {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni $grouped && $name ne $clock_pin} {
        lappend loose $name
    }
}
if {[llength $loose] > 0} {
    error "floorplan: ports in no pin group: $loose"
}
place_pin -pin_name $clock_pin -layer $pin_layer -location [list $die_width [expr {$die_height / 2}]] -force_to_die_boundary
place_pins -hor_layers $pin_layer -ver_layers $supply_pin_layer -min_distance 2 -min_distance_in_tracks

# Save the floorplan
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
puts "floorplan: wrote $build_dir/1_floorplan.odb"
