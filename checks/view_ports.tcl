# Top port timing, flat or by its model

set check_name view_ports
set check_dir $::env(CHECK_DIR)
set side $::env(SIDE)
set table $::env(TABLE)
set port_sdc $::env(SDC)
file mkdir $check_dir

# Read the derates of the functional constraints
# The model's delay arcs and clock tree paths are written without the on-chip variation derates, which the
# parent applies to them. Its check arcs already hold them. So the model side takes the derates that name no
# cell, and the flat side takes them all.
proc read_derates {side} {
    set channel [open constraints/polc_top.func.sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set count 0
    foreach line $lines {
        set global [regexp {^\s*set_timing_derate(\s+-\w+)+\s+[0-9.]+\s*$} $line]
        set cell_list [regexp {^\s*set\s+\w+\s+\[get_lib_cells\M} $line]
        set cell_derate [regexp {^\s*set_timing_derate\M} $line]
        if {$global || ($side eq "flat" && ($cell_list || $cell_derate))} {
            uplevel #0 $line
            incr count [expr {$cell_list ? 0 : 1}]
        }
    }
    if {$count == 0} {
        error "view_ports: no derate in constraints/polc_top.func.sdc"
    }
    puts "view_ports: $side side takes $count derates"
}

# Read the flat design
if {$side eq "flat"} {
    source checks/flat_design.tcl
    set clock_tree_built 1
}

# Read the model in a wrapper with the top's ports
if {$side eq "model"} {
    set corner $::env(CORNER)
    set_thread_count $::env(THREADS)
    read_liberty $::env(LIBERTY)
    set channel [open $::env(NETLIST)]
    set declarations {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend declarations [list $direction $range $name]
        } elseif {[regexp {^\s*wire\M} $line]} {
            break
        }
    }
    close $channel
    if {[llength $declarations] == 0} {
        error "$check_name: no port declarations in $::env(NETLIST)"
    }
    set names [lmap declaration $declarations {lindex $declaration 2}]
    set wrapper $check_dir/polc_top_model_$corner.v
    set channel [open $wrapper w]
    puts $channel "module polc_top_model ([join $names {, }]);"
    foreach declaration $declarations {
        lassign $declaration direction range name
        puts $channel " $direction $range$name;"
    }
    puts $channel " polc_top u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design polc_top_model
}

# Read the parent's constraints
# Both sides take the same port budgets, so that only the model and the flat design differ.
read_derates $side
read_sdc $port_sdc
set_propagated_clock [all_clocks]
puts "$check_name: $side side at $corner with $port_sdc"

# Write each port's worst setup and hold slack
set clock_names [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set channel [open $table w]
set timed 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_names} {
        continue
    }
    set direction [get_property $port direction]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    puts $channel "port\t$name\t$direction\t$setup\t$hold"
    incr timed
}

# Write each clock's earliest and latest register
# Only the flat design has registers. SRAM clock pins count, as they do in the model's clock tree paths.
if {$side eq "flat"} {
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set pins [all_registers -clock $clock_name -clock_pins]
        set earliest [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_rise}]]
        set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
        puts $channel "latency\t$clock_name\t[llength $pins]\t$earliest\t$latest"
        puts [format "%s: %s %s %d clock pins, earliest %.1f ps, latest %.1f ps" $check_name $corner $clock_name \
            [llength $pins] $earliest $latest]
    }
}
close $channel
puts "$check_name: $side side, $timed ports in $table"
