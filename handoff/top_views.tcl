# Top timing view and port budgets

set check_name handoff
set check_dir $::env(HANDOFF_WORK)
set mode $::env(MODE)
set out $::env(HANDOFF_DIR)
source checks/flat_design.tcl

# Copy the constraints without the driving cell
# The model would otherwise count the slow driver of the clock port into every arc, which hides hold at the
# parent.
set sdc_file constraints/polc_top.$mode.sdc
set channel [open $sdc_file]
set sdc_lines [split [read $channel] "\n"]
close $channel
set view_sdc $check_dir/polc_top.$mode.$corner.views.sdc
set channel [open $view_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\M}] "\n"]
close $channel

# Read the constraints with the tree built
set clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
puts [format "handoff: %s %s flat setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner [worst_slack -max] [worst_slack -min]]

# Split the constraints into commands by paragraph
set paragraphs {}
set paragraph {}
set command ""
foreach line $sdc_lines {
    if {[string trim $line] eq "" && $command eq ""} {
        if {[llength $paragraph] > 0} {
            lappend paragraphs $paragraph
        }
        set paragraph {}
        continue
    }
    append command $line "\n"
    if {[info complete $command]} {
        lappend paragraph [string trimright $command]
        set command ""
    }
}
if {[llength $paragraph] > 0} {
    lappend paragraphs $paragraph
}

# Find the clock arrival that each port budget counts from
# The project's budgets count from a register near the mean clock arrival. At the parent they count from the
# edge at the block's clock port, so the arrival at that register is added, early or late as the check uses it.
proc reference_arrival {clock} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "handoff: $clock has no reference register, so its budgets can't be moved to the port"
    }
    set pin [lindex $words $at+1]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "handoff: no clock arrival at [get_full_name $pin]"
    }
    puts [format "handoff: %s %s %s budgets count from %s, early %.1f ps, late %.1f ps" $::mode $::corner $clock \
        [get_full_name $pin] $early $late]
    return [list $early $late]
}

# Measure the reference of each clock's budgets
set clock_words [dict create]
set arrivals [dict create]
foreach paragraph $paragraphs {
    foreach command $paragraph {
        if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $command -> name clock]} {
            dict set clock_words $name $clock
            dict set arrivals $clock [reference_arrival $clock]
        }
    }
}

# Rewrite each command for the parent
# Derates, lib-cell lists and exceptions from one of the block's clocks to the other cover its inside, and the
# driving cell is the parent's own, so they are left out. A comment is kept when its paragraph keeps a command.
set budget_sdc $out/sdc/polc_top_${mode}_$corner.sdc
file mkdir $out/sdc
set channel [open $budget_sdc w]
puts $channel "# polc_top $mode mode, $corner corner"
puts $channel ""
puts $channel "# Port budgets"
puts $channel "# Each port delay counts from the clock edge at the block's clock port. It holds the block's budget plus the"
puts $channel "# clock's mean arrival at the block's registers in flat timing at this corner:"
dict for {clock times} $arrivals {
    puts $channel [format "#   %s, %.1f ps early and %.1f ps late" $clock {*}$times]
}
foreach paragraph $paragraphs {
    set comments {}
    set kept {}
    foreach command $paragraph {
        if {[string index $command 0] eq "#"} {
            lappend comments $command
            continue
        }
        if {[regexp {^(source|set_timing_derate|set_driving_cell)\M} $command] ||
            [regexp {^set\s+\w+\s+\[(at_mean_arrival|get_lib_cells)\M} $command] ||
            [regexp {^set_\w+.*\s-from\s+\[get_clocks\M.*\s-to\s+\[get_clocks\M} $command]} {
            continue
        }
        if {[regexp {\{\*\}\$(\w+)} $command -> name]} {
            if {![regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$} $command \
                    -> delay_command name side value ports] || ![dict exists $clock_words $name]} {
                error "handoff: cannot move to the port: $command"
            }
            set clock [dict get $clock_words $name]
            lassign [dict get $arrivals $clock] early late
            switch -- $delay_command,$side {
                set_input_delay,max  {set value [expr {$value + $late}]}
                set_input_delay,min  {set value [expr {$value + $early}]}
                set_output_delay,max {set value [expr {$value - $early}]}
                set_output_delay,min {set value [expr {$value - $late}]}
            }
            set command [format "%s -clock %s -%s %.1f %s" $delay_command $clock $side $value $ports]
        }
        lappend kept $command
    }
    if {[llength $kept] > 0} {
        puts $channel ""
        puts $channel [join [concat $comments $kept] "\n"]
    }
}
close $channel
puts "handoff: wrote $budget_sdc"

# Write the model
# The model is written in the functional mode alone, since shift timing stays with the block's own sign-off.
# It is written after the port budgets, so that make finds it newer than them.
if {$mode eq "func"} {
    file mkdir $out/lib
    write_timing_model -library_name polc_top_$corner $out/lib/polc_top_$corner.lib
    puts "handoff: wrote $out/lib/polc_top_$corner.lib"
}
