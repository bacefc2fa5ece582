# Top clock tree

source flow/top/settings.tcl
set corners {SS FF}
source flow/setup.tcl
source flow/checks.tcl
source flow/top/report.tcl
source flow/top/buffers.tcl

# Read the placement and the partition's views
read_lef $partition_lef
foreach corner $corners {
    read_liberty -corner $corner [dict get $partition_libs $corner]
}
puts "cts: reading $build_dir/2_place.odb"
read_db $build_dir/2_place.odb
read_constraints $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the sinks of each clock
# Both clocks start at their port buffers on the islands. Clock gates get a tap of their own,
# so that their branches can be balanced against the free registers.
set core_net [$block findNet clk_core_port]
set link_net [$block findNet clk_link_port]
set partition_pins {}
set gate_pins {}
set core_sinks {}
foreach iterm [$core_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
        continue
    } elseif {[$master getName] eq $partition_master} {
        lappend partition_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend core_sinks $iterm
    }
}
set link_sinks {}
foreach iterm [$link_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend link_sinks $iterm
    }
}
set free_registers {}
foreach iterm $core_sinks {
    if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend free_registers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
puts "cts: clk_core reaches [llength $partition_pins] partitions, [llength $gate_pins] clock gates and\
    [llength $core_sinks] other top sinks, clk_link [llength $link_sinks] sinks"

# Locate the trunk
# The riser climbs the middle of the spine from its foot to mid-height. The H-tree arms run from there to
# the height of the partitions' clock pins, each arm ending midway between a west and an east pin.
lassign [lmap value $spine {expr {round($value * $dbu)}}] spine_left spine_bottom spine_right spine_top
set spine_x [expr {($spine_left + $spine_right) / 2}]
set hub_y [expr {[[$block getDieArea] yMax] / 2}]
set arm_rows {}
foreach iterm $partition_pins {
    lassign [$iterm getAvgXY] found x y
    dict lappend arm_rows $y $iterm
}
if {[dict size $arm_rows] != 2} {
    error "cts: the partition clock pins lie at [dict size $arm_rows] heights, not two"
}

# Build the riser
set riser_segments [expr {int(ceil(($hub_y - $spine_bottom) / ($trunk_segment * $dbu)))}]
set trunk_nets [list $core_net]
set trunk_buffers {}
set input $core_net
for {set segment 0} {$segment < $riser_segments} {incr segment} {
    set y [expr {$spine_bottom + $segment * ($hub_y - $spine_bottom) / $riser_segments}]
    set output [odb::dbNet_create $block clk_core_riser_$segment]
    lappend trunk_buffers [place_buffer clk_core_riser_${segment}_buffer $trunk_buffer $spine_x $y $input $output]
    lappend trunk_nets $output
    set input $output
}
set riser_top $input
puts "cts: riser of $riser_segments buffers from [expr {$spine_bottom / double($dbu)}] to [expr {$hub_y / double($dbu)}] um"

# Build the H-tree hub and its arms
set hub_net [odb::dbNet_create $block clk_core_hub]
lappend trunk_buffers [place_buffer clk_core_hub_buffer $trunk_buffer $spine_x $hub_y $riser_top $hub_net]
lappend trunk_nets $hub_net
dict for {y pins} $arm_rows {
    set side [expr {$y > $hub_y ? "north" : "south"}]
    set arm_net [odb::dbNet_create $block clk_core_$side]
    lappend trunk_buffers [place_buffer clk_core_${side}_buffer $trunk_buffer $spine_x $y $hub_net $arm_net]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $arm_net
    }
    lappend trunk_nets $arm_net
    puts "cts: $side arm at [expr {$y / double($dbu)}] um to [llength $pins] partition clock pins"
}

# Tap the top's registers and clock gates at the hub
# The SRAMs stay with the free registers, since the tree builder clocks them within about 10 ps of the
# registers' mean.
set top_net [odb::dbNet_create $block clk_core_top]
lappend trunk_buffers [place_buffer clk_core_top_buffer $trunk_buffer $spine_x $hub_y $riser_top $top_net]
foreach {tap sinks} [list clk_core_tap $core_sinks clk_core_gates $gate_pins] {
    set tap_net [odb::dbNet_create $block $tap]
    lappend trunk_buffers [place_buffer ${tap}_buffer $trunk_buffer $spine_x $hub_y $top_net $tap_net]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $tap_net
    }
}

# Start the link clock's tree at the spine's west edge, level with its pin
# Its registers and the FIFO's write side sit there, on the spine's west side.
set link_pin [[lindex [[$block findBTerm clk_link] getBPins] 0] getBBox]
set link_tap [odb::dbNet_create $block clk_link_tap]
lappend trunk_buffers [place_buffer clk_link_tap_buffer $trunk_buffer $spine_left [$link_pin yMin] $link_net $link_tap]
lappend trunk_nets $link_net
foreach iterm $link_sinks {
    $iterm disconnect
    $iterm connect $link_tap
}

# Keep the trunk on the top layers, and its long runs on wide wires
# The runs from the islands and up the riser are each over 200 um. The short arms keep the least width, since
# wide wires turning at the hub broke the spacing rule.
set ndr_layers [string map {- :} $trunk_layers]
create_ndr -name clock_trunk -width [list $ndr_layers $trunk_width] -spacing [list $ndr_layers $trunk_spacing]
set trunk_names [lmap net $trunk_nets {$net getName}]
foreach name [concat [lsearch -all -inline $trunk_names clk_core_riser_*] clk_core_port clk_link_port] {
    assign_ndr -ndr clock_trunk -net $name
}
set_net_routing -layers $trunk_layers [get_nets $trunk_names]
foreach inst $trunk_buffers {
    $inst setDoNotTouch 1
}

# Build the register trees below the taps
# Every clock gate's output is listed, since the builder makes trees only on the nets that it is given.
set tree_nets {clk_core_tap clk_core_gates clk_link_tap}
set gate_registers {}
foreach iterm $gate_pins {
    set gate [$iterm getInst]
    set gated [[$gate findITerm GCLK] getNet]
    lappend tree_nets [$gated getName]
    set registers {}
    foreach sink [$gated getITerms] {
        if {![$sink isOutputSignal]} {
            lappend registers [[$sink getInst] getName]/[[$sink getMTerm] getName]
        }
    }
    dict set gate_registers [$gate getName] $registers
}
puts "cts: register trees on [llength $tree_nets] nets"
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -max_skew $max_skew

# Time the trees
# The port budgets count from the registers' mean clock arrival, which exists only once the tree is built,
# so the constraints are read again.
set clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_before_balance

# Even out the clock gates' branches
# A gate with few registers gets a shorter tree than one with hundreds, so its clock input is delayed by as
# many buffers as bring its registers level with those of the latest gate.
set balance_corner [lindex $corners 0]
for {set round 0} {$round < $balance_rounds} {incr round} {
    set arrivals {}
    dict for {gate registers} $gate_registers {
        dict set arrivals $gate [mean_arrival $registers $balance_corner]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set added 0
    dict for {gate arrival} $arrivals {
        for {set count [expr {int(($latest - $arrival) / $balance_step + 0.25)}]} {$count > 0} {incr count -1} {
            delay_clock_input $gate CLK $balance_buffer
            incr added
        }
    }
    puts [format "cts: clock gate branches end %.1f to %.1f ps, %d buffers added" \
        [tcl::mathfunc::min {*}[dict values $arrivals]] $latest $added]
    if {$added == 0} {
        break
    }
    estimate_parasitics -placement
}

# Balance the free registers against the gated ones
set gated_registers [concat {*}[dict values $gate_registers]]
for {set index 0} {$index < $max_balance_buffers} {incr index} {
    set gap [expr {[mean_arrival $gated_registers $balance_corner] - [mean_arrival $free_registers $balance_corner]}]
    if {abs($gap) <= 0.6 * $balance_step} {
        break
    }
    set target [expr {$gap > 0 ? "clk_core_tap_buffer" : "clk_core_gates_buffer"}]
    delay_clock_input $target A $balance_buffer
    estimate_parasitics -placement
    puts [format "cts: %s registers %.1f ps late, one buffer in front of %s" \
        [expr {$gap > 0 ? "gated" : "free"}] [expr {abs($gap)}] $target]
}

# Balance the top's registers against the partitions' registers
# The partitions' registers count from the arrival at their clock pins plus the insertion delay of their view,
# and the lead set for the views' shortfall.
for {set index 0} {$index < $max_balance_buffers} {incr index} {
    set figures [clock_figures $balance_corner]
    set gap [expr {[dict get $figures partition_mean] + $balance_lead - [dict get $figures top_mean]}]
    if {abs($gap) <= 0.6 * $balance_step} {
        break
    }
    set target [expr {$gap > 0 ? "clk_core_top_buffer" : "clk_core_hub_buffer"}]
    delay_clock_input $target A $balance_buffer
    estimate_parasitics -placement
    puts [format "cts: %s registers %.1f ps late, one buffer in front of %s" \
        [expr {$gap > 0 ? "partition" : "top"}] [expr {abs($gap)}] $target]
}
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
report_cts -out_file $build_dir/3_cts_tree.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/3_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/3_cts_hold.rpt

# Save the tree
write_db $build_dir/3_cts.odb
puts "cts: wrote $build_dir/3_cts.odb"
