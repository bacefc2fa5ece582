# Flat timing across the hierarchy

set check_name flat_timing
set check_dir $::env(CHECK_DIR)
set mode $::env(MODE)
source checks/flat_design.tcl

# Read the top's constraints with the tree built
# The port delays count from the registers' mean clock arrival, which the constraints find only once the
# clocks are propagated.
set clock_tree_built 1
read_sdc constraints/polc_top.$mode.sdc
set_propagated_clock [all_clocks]

# Measure setup and hold over every path
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach figure [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $figure]} {
        error "$check_name: no timed path in $mode mode at $corner"
    }
}

# Write the worst paths
set report $check_dir/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} -digits 1 >> $report
puts "$check_name: worst paths in $report"

# Sort every endpoint's worst path by the levels that it joins
# Each endpoint counts once, under its worst path, so a span none of whose paths is worst at its endpoint is
# not listed.
foreach {check side} {setup max hold min} {
    set worst [dict create]
    set violations [dict create]
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set from [region_of [get_full_name [get_property $path startpoint]]]
        set to [region_of [get_full_name [get_property $path endpoint]]]
        set span [expr {$from eq $to ? "inside $from" : "$from to $to"}]
        set slack [get_property $path slack]
        if {![dict exists $worst $span] || $slack < [dict get $worst $span]} {
            dict set worst $span $slack
        }
        dict incr violations $span [expr {$slack < 0}]
    }
    foreach span [lsort [dict keys $worst]] {
        puts [format "%s: %s %s %s %-28s worst %.1f ps, %d endpoints failing" $check_name $mode $corner $check \
            $span [dict get $worst $span] [dict get $violations $span]]
    }
}

# Judge setup at the slow corner and hold at every corner
set failed 0
foreach {check wns tns judged} [list setup $setup_wns $setup_tns [expr {$corner eq "SS"}] hold $hold_wns $hold_tns 1] {
    if {!$judged} {
        set verdict "not judged"
    } elseif {$wns < 0} {
        set verdict FAIL
        set failed 1
    } else {
        set verdict pass
    }
    puts [format "%s: %s %s %s WNS %.1f ps, TNS %.1f ps, %s" $check_name $mode $corner $check $wns $tns $verdict]
}
if {$failed} {
    error "$check_name: negative slack in $mode mode at $corner"
}
