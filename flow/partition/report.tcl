# Stage figures and extraction

# Print the slack, clock and area figures of a stage
# Setup counts at the slow corner and hold at every corner that the stage has loaded.
proc report_stage {stage} {
    foreach corner $::corners {
        puts [format "%s: %s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach corner $::corners {
            puts [format "%s: %s clock mean arrival at the registers %.1f ps" $stage $corner [mean_clock_arrival clk_core $corner]]
            report_clock_latency -corner $corner
        }
    }
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/${stage}_limits.rpt
    puts "$stage: limit violations in $::build_dir/${stage}_limits.rpt"
}

# Extract the routed wires into a SPEF file and time with them
proc extract_wires {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
