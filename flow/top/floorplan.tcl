# Top floorplan

source flow/top/settings.tcl
source flow/setup.tcl
source flow/checks.tcl
source flow/top/buffers.tcl
file mkdir $build_dir

# Read the partition's abstract and timing model
read_lef $partition_lef
read_liberty [dict get $partition_libs SS]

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

# Add the port islands' rows, taps and blockages
# The rows come after tapcell, which would cut them for the partitions' halo. Taps stand at the left end of
# each row and every tap_distance after it.
set site [[lindex [$block getRows] 0] getSite]
set tap [[ord::get_db] findMaster $tap_master]
set tap_step [expr {int($tap_distance * $dbu / [$site getWidth]) * [$site getWidth]}]
set core_left $spine_left
set core_right $spine_right
foreach {island box} $port_islands {
    lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
    set sites [expr {($right - $left) / [$site getWidth]}]
    set row_index 0
    for {set y $bottom} {$y + [$site getHeight] <= $top} {incr y [$site getHeight]} {
        set orient [expr {(($y - $spine_bottom) / [$site getHeight]) % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block ${island}_ROW_$row_index $site $left $y $orient HORIZONTAL $sites [$site getWidth]
        for {set x $left} {$x + [$tap getWidth] <= $right} {incr x $tap_step} {
            set cell [odb::dbInst_create $block $tap ${island}_TAP_${row_index}_[expr {($x - $left) / [$site getWidth]}]]
            $cell setOrient $orient
            $cell setLocation $x $y
            $cell setPlacementStatus FIRM
        }
        incr row_index
    }
    [odb::dbBlockage_create $block $left $bottom $right $top] setSoft
    set core_left [expr {min($core_left, $left)}]
    set core_right [expr {max($core_right, $right)}]
    puts "floorplan: $island island of $row_index rows at [join $box { }]"
}

# Close the lower layers over the clock feed's corridors
foreach box $feed_corridors {
    lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
    foreach layer {M2 M3 M4 M5} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $left $bottom $right $top
    }
    puts "floorplan: M2 to M5 closed over [join $box { }]"
}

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

# Feed each island from the M6 straps through rails and M5 straps of its own
lassign $m5_strap width spacing pitch
foreach {island box} $port_islands {
    create_voltage_domain $island -area $box
    set_voltage_domain -name $island -region $island -power VDD -ground VSS
    define_pdn_grid -name $island -voltage_domains $island
    add_pdn_stripe -grid $island -layer M1 -width $rail_width -followpins
    add_pdn_stripe -grid $island -layer M2 -width $rail_width -followpins
    add_pdn_stripe -grid $island -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $island_m5_offset
    add_pdn_connect -grid $island -layers {M1 M2}
    add_pdn_connect -grid $island -layers {M2 M5}
    add_pdn_connect -grid $island -layers {M5 M6}
}

# Join the SRAMs' M4 pins to the M5 straps
define_pdn_grid -name macros -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# Cover each partition with M7 straps, and land the M6 straps on its M5 pins
define_pdn_grid -name partitions -macro -cells $partition_master -grid_over_boundary
lassign $m7_strap width spacing pitch offset
add_pdn_stripe -grid partitions -layer M7 -width $width -spacing $spacing -pitch $partition_m7_pitch -offset $offset
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
pdngen

# Make every M7 strap a supply pin
# The parent feeds the block from above over its whole area, and most of the current goes to the partitions,
# so the straps over them are pins as well as those over the spine.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set port [lindex [$net getBTerms] 0]
    set added 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_pin_layer && ([$box xMax] <= $spine_left || [$box xMin] >= $spine_right)} {
                set pin [odb::dbBPin_create $port]
                odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $pin setPlacementStatus FIRM
                incr added
            }
        }
    }
    puts "floorplan: $added more $net_name pins on $supply_pin_layer over the partitions"
}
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

# Buffer the far ports on the islands
# Each buffer stands on the free sites nearest its pin and is kept from later repairs. New names carry no
# brackets, which parasitics files would read as a bus bit.
set port_buffer_insts {}
foreach {pattern master_name} $port_buffers {
    foreach port [get_ports $pattern] {
        set port_name [get_full_name $port]
        set port_net [$block findNet $port_name]
        set stem [string map {[ _ ] {}} $port_name]
        set buffered [odb::dbNet_create $block ${stem}_port]
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $buffered
        }
        set pin [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
        lappend port_buffer_insts [place_buffer ${stem}_port_buffer $master_name [$pin xCenter] [$pin yCenter] $port_net $buffered]
    }
    puts "floorplan: [llength [get_ports $pattern]] ports $pattern buffered by $master_name"
}
foreach buffer $port_buffer_insts {
    $buffer setDoNotTouch 1
}

# Swap the flip-flops for scan flip-flops
if {![info exists scan_inserted]} {
    source flow/scan/scan_swap.tcl
}

# Widen the core over the islands
# The grids are built, so the core now only has to hold every row, as the legalizer asks.
$block setCoreArea [odb::new_Rect $core_left $spine_bottom $core_right $spine_top]

# Save the floorplan
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
puts "floorplan: wrote $build_dir/1_floorplan.odb"
