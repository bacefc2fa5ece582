# Spare-cell pool on a released layout

set spare_level $::env(SPARES_LEVEL)
source flow/$spare_level/settings.tcl
set corners {SS FF}
source flow/setup.tcl
source flow/checks.tcl
source flow/$spare_level/report.tcl
source spares/settings.tcl

set start_dir $::env(SPARES_START)
set spares_dir $::env(SPARES_DIR)
file mkdir $spares_dir

# Read the released layout, with the spared partition's views at the top
if {$spare_level eq "top"} {
    set partition_dir $::env(SPARES_PARTITION_DIR)
    set partition_lef $partition_dir/views/polc_partition.lef
    read_lef $partition_lef
    set partition_libs [dict create]
    foreach corner $corners {
        dict set partition_libs $corner $partition_dir/views/polc_partition_$corner.lib
        read_liberty -corner $corner [dict get $partition_libs $corner]
    }
}
puts "spares: reading $start_dir/6_final.odb"
read_db $start_dir/6_final.odb
set clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_spef $start_dir/6_final.spef
set build_dir $spares_dir
report_stage spares_released
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Clear the fillers and note the released cells
remove_fillers
set released_status [dict create]
foreach inst [$block getInsts] {
    dict set released_status [$inst getName] [$inst getPlacementStatus]
}
puts "spares: [dict size $released_status] released cells"
global_route -start_incremental

# Sort the level's cells
# Logic cells are the standard cells but taps, fillers, ties, the clock tree's buffers and inverters, which no
# spare would replace, and the skipped cells. Full adders and majority cells also count as arithmetic cells.
proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set logic_cells {}
set arithmetic_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} $name]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[lsearch -exact [lmap pattern $spare_skipped_cells {string match $pattern [$inst getName]}] 1] >= 0} {
        continue
    }
    if {[regexp {^(BUF|INV|CKINV)} $name] && [on_clock_net $inst]} {
        continue
    }
    lassign [$inst getLocation] x y
    set centre [list [expr {($x + [$master getWidth] / 2.0) / $dbu}] [expr {($y + [$master getHeight] / 2.0) / $dbu}]]
    lappend logic_cells $centre
    if {[regexp {^(FAx|MAJx|HAxp)} $name]} {
        lappend arithmetic_cells $centre
    }
}
puts "spares: [llength $logic_cells] logic cells, [llength $arithmetic_cells] of them arithmetic"

# Count cells in square bins
proc bin_cells {cells} {
    set bins [dict create]
    foreach cell $cells {
        lassign $cell x y
        set key [expr {int($x / $::spare_bin)}],[expr {int($y / $::spare_bin)}]
        if {[dict exists $bins $key]} {
            lassign [dict get $bins $key] sum_x sum_y count
            dict set bins $key [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
        } else {
            dict set bins $key [list $x $y 1]
        }
    }
    set points {}
    dict for {key value} $bins {
        lassign $value sum_x sum_y count
        lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
    }
    return $points
}

# Refine centres by weighted k-means over the bins
# Each centre then goes to the bin nearest its cluster's mean, so that it stands among the cells and never over
# a macro.
proc nearest_centre {x y centres} {
    set best 0
    set best_distance Inf
    set index 0
    foreach centre $centres {
        set distance [expr {($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
        incr index
    }
    return [list $best $best_distance]
}

proc refine_centres {points centres} {
    set count [llength $centres]
    for {set iteration 0} {$iteration < $::spare_iterations} {incr iteration} {
        set sums [lrepeat $count {0.0 0.0 0}]
        set members [lrepeat $count {}]
        foreach point $points {
            lassign $point x y weight
            set best [lindex [nearest_centre $x $y $centres] 0]
            lassign [lindex $sums $best] sum_x sum_y sum_weight
            lset sums $best [list [expr {$sum_x + $x * $weight}] [expr {$sum_y + $y * $weight}] [expr {$sum_weight + $weight}]]
            lset members $best end+1 $point
        }
        set moved 0.0
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $sums $index] sum_x sum_y sum_weight
            if {$sum_weight > 0} {
                set old [lindex $centres $index]
                set new [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
                set moved [expr {max($moved, abs([lindex $new 0] - [lindex $old 0]) + abs([lindex $new 1] - [lindex $old 1]))}]
                lset centres $index $new
            }
        }
        if {$moved < 0.01} {
            break
        }
    }
    set snapped {}
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] centre_x centre_y
        set best [lindex $centres $index]
        set best_distance Inf
        foreach point [lindex $members $index] {
            set distance [expr {([lindex $point 0] - $centre_x) ** 2 + ([lindex $point 1] - $centre_y) ** 2}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [lrange $point 0 1]
            }
        }
        lappend snapped $best
    }
    return $snapped
}

# Find cluster centres over a set of cells
# The first centres lie at equal steps of cell count along the bins sorted by x, then y, and k-means refines
# them. The last few centres then go one by one to the bin farthest from every centre, and k-means refines them
# all again, so that cells far from the bulk of the logic get a cluster too.
proc cluster_centres {cells count outlying} {
    set points [lsort -real -index 0 [lsort -real -index 1 [bin_cells $cells]]]
    set total 0
    foreach point $points {
        incr total [lindex $point 2]
    }
    set bulk [expr {$count - $outlying}]
    set centres {}
    set seen 0
    set next 0
    foreach point $points {
        incr seen [lindex $point 2]
        while {[llength $centres] < $bulk && $seen >= ($next + 0.5) * $total / $bulk} {
            lappend centres [lrange $point 0 1]
            incr next
        }
    }
    set centres [refine_centres $points $centres]
    for {set index 0} {$index < $outlying} {incr index} {
        set farthest {}
        set farthest_distance -1.0
        foreach point $points {
            set distance [lindex [nearest_centre [lindex $point 0] [lindex $point 1] $centres] 1]
            if {$distance > $farthest_distance} {
                set farthest_distance $distance
                set farthest [lrange $point 0 1]
            }
        }
        lappend centres $farthest
    }
    set centres [refine_centres $points $centres]
    puts "spares: $count centres, $outlying of them first placed at the farthest cells"
    return $centres
}

# Create a cell at a point, to be legalized later
proc spare_cell {master_name name x y} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "spares: can't create $name"
    }
    set left [expr {round($x * $::dbu - [$master getWidth] / 2.0)}]
    set bottom [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    return $inst
}

# Tie every input of a cell, its clock too, to a net
proc tie_inputs {inst net} {
    set tied 0
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[$iterm isInputSignal] || ([[$iterm getMTerm] getIoType] eq "INPUT" && $type eq "CLOCK")} {
            $iterm connect $net
            incr tied
        }
    }
    return $tied
}

# Build a cluster: its spares, then its ties, each tie taking an equal share of the kinds in order
set pool_cells 0
set pool_nets 0
proc build_cluster {prefix centre cells ties} {
    lassign $centre x y
    set kinds [expr {[llength $cells] / 2}]
    set share [expr {int(ceil(double($kinds) / $ties))}]
    set nets {}
    for {set tie 0} {$tie < $ties} {incr tie} {
        set tie_inst [spare_cell $::spare_tie_cell ${prefix}_tie$tie $x $y]
        set net [odb::dbNet_create $::block ${prefix}_lo$tie]
        foreach iterm [$tie_inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        lappend nets $net
        incr ::pool_cells
        incr ::pool_nets
    }
    set index 0
    set pins 0
    foreach {kind master} $cells {
        set inst [spare_cell $master ${prefix}_$kind $x $y]
        incr pins [tie_inputs $inst [lindex $nets [expr {$index / $share}]]]
        incr index
        incr ::pool_cells
    }
    return $pins
}

# Place the clusters
set general_centres [cluster_centres $logic_cells $spare_general_clusters $spare_general_outlying]
set arithmetic_centres [cluster_centres $arithmetic_cells $spare_arithmetic_clusters $spare_arithmetic_outlying]
set tied_pins 0
set index 0
foreach centre $general_centres {
    incr tied_pins [build_cluster [format spare_g%02d $index] $centre $spare_general_cells $spare_general_ties]
    incr index
}
set index 0
foreach centre $arithmetic_centres {
    incr tied_pins [build_cluster [format spare_a%02d $index] $centre $spare_arithmetic_cells $spare_arithmetic_ties]
    incr index
}
global_connect

# Hold the pool from repair
# A later ECO clears dont_touch on the spares that it uses.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spares: $pool_cells cells in [llength $general_centres] general and [llength $arithmetic_centres] arithmetic clusters,\
    $pool_nets tie nets, $tied_pins tied pins"

# Legalize the pool with every released cell locked
dict for {name status} $released_status {
    [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $released_status {
    [$block findInst $name] setPlacementStatus $status
}
check_placement

# Report how far legalization took each spare from its cluster's centre
set largest 0.0
foreach inst [$block getInsts] {
    if {[regexp {^spare_([ga])(\d\d)_} [$inst getName] -> group number]} {
        set centre [lindex [expr {$group eq "g" ? $general_centres : $arithmetic_centres}] [scan $number %d]]
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        set distance [expr {hypot(($x + [$master getWidth] / 2.0) / $dbu - [lindex $centre 0], \
            ($y + [$master getHeight] / 2.0) / $dbu - [lindex $centre 1])}]
        set largest [expr {max($largest, $distance)}]
    }
}
puts [format "spares: every spare within %.1f um of its cluster's centre" $largest]

# Route the tie nets
global_route -end_incremental
detailed_route -output_drc $spares_dir/spares_drc.rpt -or_seed $route_seed -verbose 1
check_antennas -report_file $spares_dir/spares_antennas.rpt
detailed_route -check_only -output_drc $spares_dir/spares_drc.rpt
set channel [open $spares_dir/spares_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "spares: $violations router violations"
if {$violations > 0} {
    error "spares: the router left $violations violations, listed in $spares_dir/spares_drc.rpt"
}

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement
check_supplies {VDD VSS}

# Save the spared design
write_db $spares_dir/6_final.odb
write_def $spares_dir/6_final.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $spares_dir/6_final.v
puts "spares: wrote $spares_dir/6_final.odb, 6_final.def and 6_final.v"

# Report on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spares_dir/6_final.spef
read_spef $spares_dir/6_final.spef
report_stage spares
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $spares_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $spares_dir/6_final_hold.rpt
