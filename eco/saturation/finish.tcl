# Saturating field 14: the patched top's database, netlist and parasitics

source flow/top/settings.tcl
set corners {SS FF}
source flow/setup.tcl
source flow/checks.tcl
source flow/top/report.tcl
set eco_dir $::env(SATURATION_DIR)
set partition_dir $::env(SATURATION_PARTITION_DIR)
set build_dir $eco_dir

# Read the patched design with the spared partition's views
read_lef $partition_dir/views/polc_partition.lef
foreach corner $corners {
    read_liberty -corner $corner $partition_dir/views/polc_partition_$corner.lib
}
read_db $eco_dir/edited.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Wire the changed nets as the router laid them out
proc saturation_wire {name paths} {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
        error "saturation: $name is wired already"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
        lassign $path layer items
        $encoder newPath [$::tech findLayer $layer] ROUTED
        foreach item $items {
            switch -- [lindex $item 0] {
                p { $encoder addPoint [lindex $item 1] [lindex $item 2] }
                v { $encoder addTechVia [$::tech findVia [lindex $item 1]] }
                r { $encoder addRect {*}[lrange $item 1 4] }
            }
        }
    }
    $encoder end
}
source $eco_dir/changed_wires.tcl
check_placement
check_supplies {VDD VSS}

# Keep the pool's remaining spares and tie nets out of reach of later repairs
set kept 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
        incr kept
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "saturation: $kept spares left in the pool"

# Save the patched design
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $eco_dir/6_final.v
puts "saturation: wrote $eco_dir/6_final.odb, 6_final.def and 6_final.v"

# Report on extracted wires
set clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
read_spef $eco_dir/6_final.spef
report_stage saturation
set taken_outputs {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend taken_outputs [$inst getName]/Y
    }
}
foreach corner $corners {
    foreach delay {max min} {
        set path [find_timing_paths -path_delay $delay -corner $corner -through [get_pins $taken_outputs] -group_path_count 1]
        puts [format "saturation: %s worst %s slack through the %d taken spares %.1f ps" $corner \
            [dict get {max setup min hold} $delay] [llength $taken_outputs] [get_property $path slack]]
    }
}
report_checks -path_delay max -through [get_pins $taken_outputs] -fields {fanout capacitance slew} -digits 1 \
    > $eco_dir/6_final_spares_setup.rpt
report_checks -path_delay min -corner FF -through [get_pins $taken_outputs] -fields {fanout capacitance slew} -digits 1 \
    > $eco_dir/6_final_spares_hold.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $eco_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $eco_dir/6_final_hold.rpt
