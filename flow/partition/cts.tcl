# Partition clock tree

source flow/partition/settings.tcl
set corners {SS FF}
source flow/setup.tcl
source flow/checks.tcl
source flow/partition/report.tcl
source flow/partition/clock.tcl

# Read the placement
puts "cts: reading $build_dir/2_place.odb"
read_db $build_dir/2_place.odb
read_constraints $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Place the trunk and the taps
puts "cts: trunk"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $clock_pin] getNet]
set sinks [$clock_net getITerms]
set trunk {}
foreach {name x y parent} [concat $clock_trunk $clock_taps] {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] clock_$name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect [expr {$parent eq "pin" ? $clock_net : [$block findNet clock_${parent}_net]}]
    lappend trunk $inst
}
detailed_placement
global_connect
foreach inst $trunk {
    $inst setPlacementStatus FIRM
}

# Widen the trunk's wires
create_ndr -name clock_trunk -width $trunk_rule_width -spacing $trunk_rule_spacing
foreach {name x y parent} $clock_trunk {
    assign_ndr -ndr clock_trunk -net clock_${name}_net
}

# Move each clock pin to its channel half's tap
# A clock gate hangs on the net that feeds its tap, so that the gate's tree can be brought to the others.
set feeds [dict create]
foreach {name x y parent} $clock_taps {
    dict set feeds $name $parent
}
set middle [expr {[[$block getDieArea] dy] / 2.0}]
set gate_nets {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    foreach {channel bound} $tap_bounds {
        if {$x < $bound} {
            break
        }
    }
    set tap tap_${channel}_[expr {([$box yMin] + [$box yMax]) / 2.0 >= $middle ? "north" : "south"}]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set tap [dict get $feeds $tap]
        lappend gate_nets [[$inst findITerm GCLK] getNet]
    }
    $iterm disconnect
    $iterm connect [$block findNet clock_${tap}_net]
}

# Build the trees below the taps and the clock gates
puts "cts: trees below [expr {[llength $clock_taps] / 4}] taps and [llength $gate_nets] clock gates"
set tree_nets [concat [lmap {name x y parent} $clock_taps {string cat clock_${name}_net}] [lmap net $gate_nets {$net getName}]]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer -max_slew $clock_max_slew \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter
report_cts -out_file $build_dir/3_cts_tree.rpt

# Hand each tap's tree to the tap itself
# The builder heads every tree with a root buffer, which below a tap stood 10 to 32 um from it and only added a
# stage of 20 to 25 ps on every sink. Its loads go to the tap's net and the buffer is removed.
set removed 0
foreach {name x y parent} $clock_taps {
    set root [$block findInst clkbuf_0_clock_${name}_net]
    if {$root eq "NULL"} {
        continue
    }
    set tap_net [$block findNet clock_${name}_net]
    set root_net [[$root findITerm Y] getNet]
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $tap_net
        }
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    incr removed
}
puts "cts: $removed taps drive their trees directly"
set clock_tree_built 1
set_propagated_clock [all_clocks]

# Bring every group to the latest one
balance_clock_groups cts $balance_rounds $clock_allowance
global_connect
detailed_placement

# Time the ports against the tree
# The boundary delays count from the registers' mean clock arrival, which exists only once the tree is built,
# so the constraints are read again.
read_constraints $sdc_file
estimate_parasitics -placement
report_stage cts_before_repair

# Repair limits, setup and hold
puts "cts: repair"
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
check_placement
check_supplies {VDD VSS}

# Report the stage
estimate_parasitics -placement
report_stage cts
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/3_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/3_cts_hold.rpt

# Save the tree
write_db $build_dir/3_cts.odb
puts "cts: wrote $build_dir/3_cts.odb"
