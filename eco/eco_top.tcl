# Top ECO: STATUS fields 14 and 15 on a released layout

source flow/top/settings.tcl
set corners {SS FF}
source flow/setup.tcl
source flow/checks.tcl
source flow/top/report.tcl
source eco/settings.tcl

set eco_dir $::env(ECO_PNR)
set edits $eco_dir/eco_edits.tcl
file mkdir $eco_dir

# Read the released layout and the partition's views
read_lef $partition_lef
foreach corner $corners {
    read_liberty -corner $corner [dict get $partition_libs $corner]
}
puts "eco: reading $build_dir/6_final.odb"
read_db $build_dir/6_final.odb
set clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_spef $build_dir/6_final.spef
set block [ord::get_db_block]
set db [ord::get_db]
set build_dir $eco_dir

# List each net's pins and where they stand
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set places {}
        foreach iterm [$net getITerms] {
            lappend places "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# Clear the fillers and note the released cells
remove_fillers
set released_status [dict create]
foreach inst [$block getInsts] {
    dict set released_status [$inst getName] [$inst getPlacementStatus]
}
set released_nets [dict create]
foreach net [$block getNets] {
    dict set released_nets [$net getName] 1
}
set before [net_pins]
puts "eco: [dict size $released_status] released cells"
global_route -start_incremental

# Apply the netlist edits
proc eco_cell {master name x y} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} {
        error "eco: can't create $name"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc eco_connect {name pin net_name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $name"
    }
    $iterm connect $net
}

proc eco_disconnect {name pin} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    [$inst findITerm $pin] disconnect
}

set clock_domains [dict create]
set launch_leaves {}
set new_clocks {}
proc eco_clock_domain {domain leaves} {
    dict set ::clock_domains $domain $leaves
}

proc eco_launch_leaves {leaves} {
    set ::launch_leaves $leaves
}

proc eco_clock {name domain launch} {
    lappend ::new_clocks $name $domain $launch
}

puts "eco: applying $edits"
source $edits
global_connect

# Legalize the new cells with every released cell locked
proc lock_released {} {
    dict for {name status} $::released_status {
        [$::block findInst $name] setPlacementStatus LOCKED
    }
}

proc unlock_released {} {
    dict for {name status} $::released_status {
        [$::block findInst $name] setPlacementStatus $status
    }
}

proc legalize_new_cells {} {
    lock_released
    detailed_placement
    unlock_released
    check_placement
}

legalize_new_cells
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $released_status [$inst getName]]} {
        lappend new_cells $inst
    }
}
puts "eco: [llength $new_cells] new cells placed"

# Hang each new register on a leaf of its clock
# A register on the free-running clock takes, among the leaves within leaf_reach, the one whose arrival lies
# nearest the mean arrival at the released registers that launch into its group of new registers, or into
# the new logic as a whole, so that the new paths see little skew. Every other new register takes the nearest leaf of its
# gated clock.
proc leaf_driver {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no clock leaf $name"
    }
    set driver [$net getFirstOutput]
    return [list [[$driver getInst] getName]/[[$driver getMTerm] getName] [[$driver getInst] getLocation]]
}

set leaf_arrival [dict create]
proc leaf_arrival {name} {
    if {![dict exists $::leaf_arrival $name]} {
        dict set ::leaf_arrival $name [pin_arrival [lindex [leaf_driver $name] 0] SS]
    }
    return [dict get $::leaf_arrival $name]
}

proc mean_leaf_arrival {leaves} {
    set arrivals {}
    foreach leaf $leaves {
        lappend arrivals [leaf_arrival $leaf]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set common_arrival [mean_leaf_arrival $launch_leaves]
puts "eco: mean clock arrival [format %.1f $common_arrival] ps at SS at the [llength $launch_leaves] leaves that launch into the new logic"
set dbu [$block getDbUnitsPerMicron]
foreach {name domain launch} $new_clocks {
    set target_arrival [expr {[llength $launch] ? [mean_leaf_arrival $launch] : $common_arrival}]
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best {}
    foreach leaf [dict get $clock_domains $domain] {
        lassign [lindex [leaf_driver $leaf] 1] leaf_x leaf_y
        set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
        if {[string match free* $domain]} {
            if {$distance > $eco_leaf_reach} {
                set score [expr {1e6 + $distance}]
            } else {
                set score [expr {abs([leaf_arrival $leaf] - $target_arrival) + $eco_leaf_weight * $distance}]
            }
        } else {
            set score $distance
        }
        if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $leaf]
        }
    }
    [$inst findITerm CLK] connect [$block findNet [lindex $best 1]]
    if {[string match free* $domain]} {
        puts [format "eco: %s on %s, arrival %.1f ps for %.1f ps" $name [lindex $best 1] [leaf_arrival [lindex $best 1]] $target_arrival]
    }
}
puts "eco: [expr {[llength $new_clocks] / 2}] new registers on clock leaves"

# Repair only the new logic and the released nets that it loads
# Every other released cell and net is held, so repairs resize and buffer the new cells and nets, and buffer
# a released net only where new loads hang on it.
set edited [net_pins]
set touched 0
foreach inst [$block getInsts] {
    if {[dict exists $released_status [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $released_nets $name] && ![$net isSpecial]} {
        if {[dict get $before $name] ne [dict get $edited $name] && ![string match clknet* $name]} {
            incr touched
        } else {
            $net setDoNotTouch 1
        }
    }
}
puts "eco: $touched released nets with new loads open to repair"
estimate_parasitics -placement
report_stage eco_placed
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
repair_timing -hold -skip_pin_swap -hold_margin $eco_hold_margin
legalize_new_cells
report_stage eco_repaired
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Route the nets whose pins changed or moved
set changed 0
dict for {name places} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $places} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "eco: $changed nets to route"
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco_drc.rpt -or_seed $route_seed -verbose 1
check_antennas -report_file $eco_dir/eco_antennas.rpt
detailed_route -check_only -output_drc $eco_dir/eco_drc.rpt
set channel [open $eco_dir/eco_drc.rpt]
puts "eco: [regexp -all -line {^violation type} [read $channel]] router violations"
close $channel

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement
check_supplies {VDD VSS}
puts "eco: [check_wiring] wiring faults"

# Save the changed design
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $eco_dir/6_final.v
puts "eco: wrote $eco_dir/6_final.odb, 6_final.def and 6_final.v"

# Report on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
read_spef $eco_dir/6_final.spef
report_stage eco
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $eco_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $eco_dir/6_final_hold.rpt
