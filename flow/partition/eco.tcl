# Partition routed repair

source flow/partition/settings.tcl
set corners {SS FF}
source flow/setup.tcl
source flow/checks.tcl
source flow/partition/report.tcl
source flow/partition/clock.tcl

# Read the routed design and its extracted wires
puts "eco: reading $build_dir/5_route.odb"
read_db $build_dir/5_route.odb
set clock_tree_built 1
read_constraints $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_spef $build_dir/5_route.spef
report_stage eco_before_repair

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
set before [net_pins]
global_route -start_incremental

# Even out the clock groups on extracted wires
# Only groups more than the allowance early take delay buffers, so the latest group does not raise every
# other one to its own arrival.
balance_clock_groups eco 0 $eco_clock_allowance

# Repair slew and load on extracted wires, scan_en's tree too
# Both modes hold scan_en constant, which leaves its tree without slews in the router's timer, while sign-off
# judges them. The case is lifted for this repair and set again as the functional constraints have it.
# Reading the constraints again instead would move the port delays with the delay buffers added above.
puts "eco: repair"
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup and hold on extracted wires
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
repair_timing -hold -skip_pin_swap -hold_margin $eco_hold_margin
detailed_placement
check_placement

# Route the nets whose pins changed or moved
set changed 0
dict for {name places} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $places} {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "eco: $changed nets to route again"
global_route -end_incremental
detailed_route -output_drc $build_dir/5_eco_drc.rpt -or_seed $route_seed -verbose 1
check_antennas -report_file $build_dir/5_eco_antennas.rpt
global_connect
check_supplies {VDD VSS}

# Save the repaired design
# Extraction drops the router's patches from the session, so the design is saved before it.
write_db $build_dir/5_eco.odb
puts "eco: wrote $build_dir/5_eco.odb"

# Report the stage on extracted wires
extract_wires $build_dir/5_eco.spef
report_stage eco
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/5_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/5_eco_hold.rpt
