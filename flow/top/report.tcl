# Top stage figures

# Read the partition's own clock insertion delay from its timing view
# The view gives the earliest and latest latency from its clock pin to its registers as rising-edge tables
# over the pin's slew, which are read at the given slew.
proc partition_insertion {corner slew} {
    set channel [open [dict get $::partition_libs $corner]]
    set text [read $channel]
    close $channel
    set found {}
    foreach kind {min max} {
        set table_pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"}]
        if {![regexp $table_pattern $text -> template values]
            || ![regexp [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"}] $text -> index]} {
            error "report: no ${kind}_clock_tree_path table in [dict get $::partition_libs $corner]"
        }
        set slews [split $index ,]
        set delays [split $values ,]
        set at [expr {min(max($slew, [lindex $slews 0]), [lindex $slews end])}]
        for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $at} {incr i} {}
        lassign [lrange $slews $i-1 $i] x0 x1
        lassign [lrange $delays $i-1 $i] y0 y1
        lappend found [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
    }
    return $found
}

# Measure a pin's clock arrival, midway between early and late
proc pin_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "report: no clk_core arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# Find the mean clock arrival over a list of pins
proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Find the clk_core latencies of the top registers, the partition pins and the partition registers
# The partition's registers count as its pin arrival plus its own insertion, which gives the flat figures.
proc clock_figures {corner} {
    set top [dict values [dict get [::clock_arrival::sinks clk_core] $corner]]
    set pins {}
    set slew 0.0
    foreach inst [get_cells -filter "ref_name == $::partition_master"] {
        set pin [get_full_name $inst]/clk_core
        lappend pins [pin_arrival $pin $corner]
        set slew [expr {max($slew, [get_property [get_pins $pin] slew_max_rise])}]
    }
    lassign [partition_insertion $corner $slew] inner_min inner_max
    set flat_min [expr {min([tcl::mathfunc::min {*}$top], [tcl::mathfunc::min {*}$pins] + $inner_min)}]
    set flat_max [expr {max([tcl::mathfunc::max {*}$top], [tcl::mathfunc::max {*}$pins] + $inner_max)}]
    dict create \
        top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] \
        top_min [tcl::mathfunc::min {*}$top] top_max [tcl::mathfunc::max {*}$top] \
        pin_min [tcl::mathfunc::min {*}$pins] pin_max [tcl::mathfunc::max {*}$pins] \
        inner_min $inner_min inner_max $inner_max \
        partition_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + ($inner_min + $inner_max) / 2}] \
        flat_min $flat_min flat_max $flat_max
}

# Print the slack, clock and area figures of a stage
# Setup and hold are given at every corner that the stage has loaded, and clk_core latencies once the tree stands.
proc report_stage {stage} {
    foreach corner $::corners {
        puts [format "%s: %s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach corner $::corners {
            set figures [clock_figures $corner]
            dict with figures {
                puts [format "%s: %s clk_core top registers %.1f to %.1f ps (mean %.1f), partition pins %.1f to %.1f ps,\
                    partition registers %.1f to %.1f ps; flat insertion %.1f ps, flat skew %.1f ps" $stage $corner \
                    $top_min $top_max $top_mean $pin_min $pin_max \
                    [expr {$pin_min + $inner_min}] [expr {$pin_max + $inner_max}] $flat_max [expr {$flat_max - $flat_min}]]
            }
            report_clock_skew -corner $corner -digits 1
        }
    }
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/${stage}_limits.rpt
    puts "$stage: limit violations in $::build_dir/${stage}_limits.rpt"
}
