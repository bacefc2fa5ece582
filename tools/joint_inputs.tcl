# Probe: flat setup slack with and without laypnr's joint-input switching
#
# laypnr's timer by default times the inputs of a gate that carry one signal as switching together
# (set_joint_inputs 1), which adds delay to an arc when those inputs' edges arrive close together. This
# probe reads the flat design of both levels at one corner, as checks/flat_timing.tcl does, and prints the
# worst setup slack through one pin of each partition copy, and over the whole design, first with the
# default and then with set_joint_inputs 0. It judges nothing: the project's flat timing check keeps the
# default.
#
# With DCALC set to two pins of one cell, it also writes the delay calculation of that arc in the first two
# copies, where the adjustment shows as its own line.
#
# Run from the project's root:
#   env CORNER=SS CHECK_DIR=DIR PARTITION_OUT=OUT TOP_OUT=OUT THROUGH=_29751_/CON DCALC="_29749_/CI _29749_/CON" \
#       laypnr -exit tools/joint_inputs.tcl

set check_name joint_inputs
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir
set through $::env(THROUGH)
source checks/flat_design.tcl
set clock_tree_built 1
read_sdc constraints/polc_top.func.sdc
set_propagated_clock [all_clocks]

proc report_slacks {label} {
    foreach copy $::partition_copies {
        set pin [get_pins -quiet $copy/$::through]
        if {$pin eq ""} {
            error "$::check_name: no pin $copy/$::through"
        }
        set path [find_timing_paths -path_delay max -through $pin]
        if {$path eq ""} {
            error "$::check_name: no path through $copy/$::through"
        }
        puts [format "%s: %s %s setup slack %.1f ps through %s" $::check_name $label $copy \
                  [get_property $path slack] $::through]
    }
    puts [format "%s: %s worst setup slack %.1f ps" $::check_name $label [worst_slack -max]]
}

report_slacks "joint inputs 1"
if {[info exists ::env(DCALC)]} {
    lassign $::env(DCALC) from to
    foreach copy [lrange $partition_copies 0 1] {
        puts "$check_name: delay calculation of $copy/$from to $copy/$to"
        report_dcalc -from [get_pins $copy/$from] -to [get_pins $copy/$to] -max -digits 1
    }
}
set_joint_inputs 0
report_slacks "joint inputs 0"
