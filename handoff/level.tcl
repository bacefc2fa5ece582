# Hand-off netlists, parasitics and abstract

set level $::env(LEVEL)
set out $::env(HANDOFF_DIR)
source flow/[string map {polc_ {}} $level]/settings.tcl
source flow/setup.tcl

# Read the final design, or the layout that LEVEL_DIR names
if {[info exists ::env(LEVEL_DIR)]} {
    set build_dir $::env(LEVEL_DIR)
}
if {$level eq "polc_top"} {
    read_lef $partition_lef
}
read_db $build_dir/6_final.odb
puts "handoff: $design from $build_dir/6_final.odb"

# Write the netlists
# The plain netlist leaves out taps and fillers, as the flow's own does. The one with supply pins keeps every
# cell, so that each rail connection can be traced.
file mkdir $out/netlist $out/spef $out/lef
write_verilog -remove_cells [concat $tap_master $filler_cells] $out/netlist/$design.v
write_verilog -include_pwr_gnd $out/netlist/${design}_pg.v
puts "handoff: wrote $out/netlist/$design.v and ${design}_pg.v"

# Write the top's abstract
# Every layer that the top uses is blocked over its die, so a parent routes over it only above M7. The
# partition's abstract is the one that the top was built with.
if {$level eq "polc_top"} {
    write_abstract_lef -bloat_occupied_layers $out/lef/$design.lef
    puts "handoff: wrote $out/lef/$design.lef"
}

# Extract the wires
# The kit's extraction rules hold a single model, so every corner gets the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set first [lindex $::env(CORNERS) 0]
write_spef $out/spef/${design}_$first.spef
foreach corner [lrange $::env(CORNERS) 1 end] {
    file copy -force $out/spef/${design}_$first.spef $out/spef/${design}_$corner.spef
}
puts "handoff: wrote $out/spef/${design}_{[join $::env(CORNERS) ,]}.spef from one extraction"
