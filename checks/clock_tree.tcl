# Core clock insertion delay and skew across the hierarchy

set check_name clock_tree
set check_dir $::env(CHECK_DIR)
set max_insertion $::env(MAX_INSERTION_PS)
set max_skew $::env(MAX_SKEW_PS)
source checks/flat_design.tcl

# Read the functional constraints with the tree built
set clock_tree_built 1
read_sdc constraints/polc_top.func.sdc
set_propagated_clock [all_clocks]

# Take off the analysis derates
# The limits apply to the tree's own delay, so neither OCV nor the SRAM derates belong in it.
unset_timing_derate

# Collect the clock pins of registers and SRAMs
set sinks [all_registers -clock clk_core -clock_pins]
set link_sinks [all_registers -clock clk_link -clock_pins]
set all_sinks [all_registers -clock_pins]

# Leave out the spare flip-flops
# The spare-cell pool's flip-flops have their clocks tied low and stand on no clock tree.
set spare_sinks 0
foreach pin $all_sinks {
    if {[regexp {(^|/)spare_[ga][0-9]+_} [get_full_name $pin]]} {
        incr spare_sinks
    }
}
if {$spare_sinks > 0} {
    puts "$check_name: $spare_sinks spare flip-flops with tied clocks left out"
}
set unclocked [expr {[llength $all_sinks] - $spare_sinks - [llength $sinks] - [llength $link_sinks]}]
if {[llength $sinks] == 0} {
    error "$check_name: clk_core reaches no register"
}
if {$unclocked != 0} {
    error "$check_name: $unclocked register clock pins are reached by neither clock"
}

# Measure each sink from the clock port
# The driving cell that the constraints give clk_core counts into every latency, as it does in the timing runs.
set source_arrival [get_property [get_ports clk_core] arrival_max_rise]
set regions [concat top $partition_copies]
foreach region $regions {
    set count($region) 0
    set memories($region) 0
}
set channel [open $check_dir/latency_$corner.tsv w]
foreach pin $sinks {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "$check_name: no clock arrival at $name"
    }
    set latency [expr {$arrival - $source_arrival}]
    puts $channel "$name\t[format %.1f $latency]"
    set region [region_of $name]
    if {$count($region) == 0 || $latency > $latest($region)} {
        set latest($region) $latency
        set latest_pin($region) $name
    }
    if {$count($region) == 0 || $latency < $earliest($region)} {
        set earliest($region) $latency
        set earliest_pin($region) $name
    }
    incr count($region)
    if {[get_property [get_property [get_property $pin instance] liberty_cell] is_memory]} {
        incr memories($region)
    }
}
close $channel

# Report each level's part of the tree
foreach region $regions {
    if {$count($region) == 0} {
        error "$check_name: clk_core reaches no register in $region"
    }
    puts [format "%s: %s %s %d sinks, %d of them SRAMs, latency %.1f to %.1f ps, earliest %s, latest %s" \
        $check_name $corner $region $count($region) $memories($region) $earliest($region) $latest($region) \
        $earliest_pin($region) $latest_pin($region)]
}

# Judge insertion delay and skew over every sink
set insertion [tcl::mathfunc::max {*}[lmap region $regions {set latest($region)}]]
set skew [expr {$insertion - [tcl::mathfunc::min {*}[lmap region $regions {set earliest($region)}]]}]
set failed 0
foreach {figure value limit} [list "insertion delay" $insertion $max_insertion skew $skew $max_skew] {
    set verdict pass
    if {$value > $limit} {
        set verdict FAIL
        set failed 1
    }
    puts [format "%s: %s %s %.1f ps, limit %.1f ps, %s" $check_name $corner $figure $value $limit $verdict]
}
puts "$check_name: every sink's latency in $check_dir/latency_$corner.tsv"
if {$failed} {
    error "$check_name: clk_core tree over its limits at $corner"
}
