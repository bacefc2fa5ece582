# Saturating field 14: time the counter's worst setup path on one database, for the trace of its change
# The slow corner alone is loaded, as in the sign-off's timing, and the parasitics are the database's own SPEF.
# Each stage's cell delay, wire delay and effective load, and the path's clock figures, go to TRACE_OUT.

source flow/top/settings.tcl
set corners {SS}
source flow/setup.tcl
source flow/checks.tcl
source eco/saturation/settings.tcl

set partition_dir $::env(SATURATION_PARTITION_DIR)
read_lef $partition_dir/views/polc_partition.lef
read_liberty $partition_dir/views/polc_partition_SS.lib
read_db $::env(TRACE_DB)
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(TRACE_SPEF)

# The counter's worst setup path
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $saturation_registers [$inst getName]]} {
        lappend pins [$inst getName]/D
    }
}
if {[llength $pins] != $saturation_register_count} {
    error "trace: found [llength $pins] counter registers, not $saturation_register_count"
}
set path [find_timing_paths -path_delay max -to [get_pins $pins]]
set channel [open $::env(TRACE_OUT) w]
puts $channel [format "slack %.2f" [get_property $path slack]]

# The clock side, from the path's report
with_output_to_variable report {
    report_checks -path_delay max -to [get_pins $pins] -digits 2
}
set clock_lines [regexp -all -inline {\n\s+(-?[0-9.]+)\s+[0-9.]+\s+clock network delay} $report]
if {[llength $clock_lines] != 4} {
    error "trace: the report has no launching and capturing clock delay"
}
puts $channel [format "launch_clock %s" [lindex $clock_lines 1]]
puts $channel [format "capture_clock %s" [lindex $clock_lines 3]]
foreach {key pattern} {crpr {clock reconvergence pessimism} setup {library setup time}} {
    if {![regexp "\n\\s+(-?\[0-9.\]+)\\s+\[0-9.\]+\\s+$pattern" $report -> value]} {
        error "trace: the report has no $pattern"
    }
    puts $channel "$key $value"
}

# Each stage: a cell from its input pin to its output pin, then the wire to the next cell's input
set previous {}
set previous_arrival {}
foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
        set delay [expr {$arrival - $previous_arrival}]
        set previous_inst [file dirname $previous]
        if {[file dirname $pin] eq $previous_inst && [get_property [get_pins $pin] direction] eq "output"} {
            with_output_to_variable dcalc {
                report_dcalc -from [get_pins $previous] -to [get_pins $pin] -max -digits 4
            }
            if {![regexp {Ceff=([0-9.]+)} $dcalc -> ceff]} {
                error "trace: no effective load for $previous to $pin"
            }
            set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
            puts $channel [format "cell %s %s %.2f ceff %s net %s" $previous $pin $delay $ceff $net]
        } else {
            puts $channel [format "wire %s %s %.2f" $previous $pin $delay]
        }
    } else {
        # The launching register, from its clock pin (CLK on every register of the kit)
        set clock_pin [file dirname $pin]/CLK
        with_output_to_variable dcalc {
            report_dcalc -from [get_pins $clock_pin] -to [get_pins $pin] -max -digits 4
        }
        if {![regexp {Ceff=([0-9.]+)} $dcalc -> ceff]} {
            error "trace: no effective load for $clock_pin to $pin"
        }
        set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
        set delay [expr {$arrival - [lindex $clock_lines 1]}]
        puts $channel [format "cell %s %s %.2f ceff %s net %s" $clock_pin $pin $delay $ceff $net]
    }
    set previous $pin
    set previous_arrival $arrival
}
close $channel
puts "trace: wrote $::env(TRACE_OUT)"
