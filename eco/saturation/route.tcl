# Saturating field 14: route the changed nets with every other net held

# The router moves neighbouring wires when it routes a net, so the changed nets are routed in a session of their
# own, on the edited design read from its DEF, where every other net is special and its wires are fixed shapes.
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
source eco/saturation/settings.tcl
set eco_dir $::env(SATURATION_DIR)
set partition_dir $::env(SATURATION_PARTITION_DIR)

# Read the edited design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram7_128x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}
read_lef $partition_dir/views/polc_partition.lef
read_def $eco_dir/edited.def
set block [ord::get_db_block]

set channel [open $eco_dir/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $channel]] \n] {
    dict set changed $name 1
}
close $channel

# Hold every other net as special wires
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "saturation: $held nets held as special wires, [dict size $changed] nets to route"

# Route the changed nets below M5
set_routing_layers -signal $saturation_min_layer-$saturation_max_layer
global_route -verbose
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
set channel [open $eco_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "saturation: $violations router violations"
if {$violations > 0} {
    error "saturation: the router left $violations violations, listed in $eco_dir/route_drc.rpt"
}
write_def $eco_dir/routed.def
puts "saturation: wrote $eco_dir/routed.def"
