# Top floorplan

source flow/top/settings.tcl
source flow/setup.tcl
source flow/checks.tcl
file mkdir $build_dir

# Read the partition's abstract and timing model
read_lef $partition_dir/$partition_master.lef
read_liberty $partition_dir/$partition_master.lib

# Read the netlist and constraints
puts "floorplan: reading $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design $design
read_constraints $sdc_file

# Make the die
# The core first covers the whole die, since the macros must be placed inside it, and shrinks to the spine
# once they are.
set core_margin [lindex $spine 1]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Place the partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name location orientation} $partitions {
    place_macro -macro_name $name -location $location -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts "floorplan: $name at [join $location { }] ($orientation)"
}

# Place the spine macros
foreach {path location orientation} $spine_macros {
    set macro [find_macro $path]
    place_macro -macro_name [$macro getName] -location $location -orientation $orientation -exact
    $macro setPlacementStatus FIRM
}
check_macros

# Keep rows in the spine only
lassign [lmap value $spine {expr {round($value * $dbu)}}] spine_left spine_bottom spine_right spine_top
foreach row [$block getRows] {
    set site [$row getSite]
    set sites [expr {($spine_right - $spine_left) / [$site getWidth]}]
    lassign [$row getOrigin] x y
    if {$y >= $spine_bottom && $y + [$site getHeight] <= $spine_top} {
        odb::dbRow_create $block spine_[$row getName] $site $spine_left $y [$row getOrient] HORIZONTAL $sites [$site getWidth]
    }
    odb::dbRow_destroy $row
}
$block setCoreArea [odb::new_Rect $spine_left $spine_bottom $spine_right $spine_top]
puts "floorplan: die $die_width x $die_height um, rows in the spine [join $spine { }]"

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
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
foreach {layer strap} [list M6 $m6_strap M7 $m7_strap] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
define_pdn_grid -name macros -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# Cover each partition with M7 straps, and land the M6 straps on its M5 pins
define_pdn_grid -name partitions -macro -cells $partition_master -grid_over_boundary
lassign $m7_strap width spacing pitch offset
add_pdn_stripe -grid partitions -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
pdngen
check_supplies {VDD VSS}

# Place the pins by interface
# Each group is spread evenly over its stretch of the edge in name order, which centres the link and command
# groups on mid-height.
set grouped {}
foreach {group edge layer range patterns} $pin_groups {
    set names [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
    lassign $range first last
    set step [expr {($last - $first) / [llength $names]}]
    set along [expr {$first + $step / 2}]
    foreach name $names {
        set location [dict get [list left [list 0 $along] right [list $die_width $along] \
            bottom [list $along 0] top [list $along $die_height]] $edge]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set along [expr {$along + $step}]
    }
    lappend grouped {*}$names
    puts "floorplan: pins $group, [llength $names] on the $edge edge ($layer) from $first to $last um"
}
set loose {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $grouped} {
        lappend loose [get_full_name $port]
    }
}
if {[llength $loose] > 0} {
    error "floorplan: ports in no pin group: $loose"
}

# Save the floorplan
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
puts "floorplan: wrote $build_dir/1_floorplan.odb"
