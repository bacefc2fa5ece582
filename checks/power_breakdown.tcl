# Power breakdown of a sign-off run

set check_name power_breakdown
set run_dir $::env(RUN_DIR)
set design $::env(DESIGN)
set report $::env(REPORT)

# Check the run's saved inputs
set netlist $run_dir/layout/final.v
set spef $run_dir/parasitics/TT.spef
set activity $run_dir/activity/activity.tcl
set macro_libs [lsort [glob -nocomplain $run_dir/power/macro*.lib]]
foreach file [list $netlist $spef $activity $run_dir/power/mode.sdc $run_dir/power/ports.sdc] {
    if {![file isfile $file]} {
        error "$check_name: missing $file, which the sign-off run writes"
    }
}
if {![llength $macro_libs]} {
    error "$check_name: no macro Liberty in $run_dir/power"
}

# Read the kit's typical cells and the run's macro views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    }
}
set kit_libs [lmap lib [get_libs *] {get_name $lib}]
foreach lib $macro_libs {
    read_liberty $lib
}
set macro_cells {}
foreach lib [get_libs *] {
    if {[get_name $lib] in $kit_libs} continue
    foreach lib_cell [get_lib_cells -quiet [get_name $lib]/*] {
        lappend macro_cells [get_name $lib_cell]
    }
}

# Read the final netlist and its parasitics
puts "$check_name: $design from $netlist"
read_verilog $netlist
link_design $design
read_spef $spef

# Apply the workload as sign-off's power step does
# The run wrote its constraints in ns and pF, where the kit's Liberty counts in ps and fF. The clocks stay
# undefined here, because the timer would take a clock's own rate for every pin of its network ahead of the
# activity that the workload measured on gated branches.
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc $run_dir/power/ports.sdc
puts "$check_name: activity from $activity"
namespace eval ::so {}
source $activity

# Count pins that the workload left without activity
set leaf_cells {}
set unannotated 0
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} continue
    lappend leaf_cells $inst
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] eq "internal"} continue
        if {![llength [get_nets -quiet -of_objects $pin]]} continue
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr unannotated
        }
    }
}
puts "$check_name: [llength $leaf_cells] cells, $unannotated pins without workload activity"
if {$unannotated} {
    error "$check_name: $unannotated pins lack the workload's activity"
}

# Report power by the timer's own groups
report_power -digits 6 > $report
puts "$check_name: report_power in $report"
set file [open $report]
set text [read $file]
close $file
foreach group {Macro Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> total]} {
        error "$check_name: no $group line in $report"
    }
    puts [format "%s: report_power %s %.4f mW" $check_name $group [expr {$total * 1e3}]]
}

# Keep each cell's power before the clocks exist
foreach inst $leaf_cells {
    set power([get_full_name $inst]) [sta::instance_power $inst [sta::cmd_scene]]
}

# Sort the cells into clock network, sequential, combinational and macros
# The clock network is traced from the clock ports through buffers and gates to the register and macro clock
# pins. The run's power views turn each macro's clock-to-output arc combinational, so the timer's clocks would
# run on through the SRAMs and the partitions into the data logic.
read_sdc $run_dir/power/mode.sdc
foreach inst [all_registers -cells] {
    set cell_group([get_full_name $inst]) sequential
}
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [get_nets -quiet [get_full_name $source]]
        if {![llength $net]} {
            error "$check_name: no net named after the clock source [get_full_name $source]"
        }
        lappend nets {*}$net
    }
}
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter {direction == input}] {
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {[info exists cell_group($name)]} continue
        if {[get_name [get_lib_cells -of_objects $inst]] in $macro_cells} continue
        set cell_group($name) clock
        foreach output [get_pins -quiet -of_objects $inst -filter {direction == output}] {
            lappend nets {*}[get_nets -quiet -of_objects $output]
        }
    }
}

# Sum the cells' power by group
foreach name {clock sequential combinational macro} {
    set sum($name) {0.0 0.0 0.0}
}
foreach inst $leaf_cells {
    set name [get_full_name $inst]
    if {[get_name [get_lib_cells -of_objects $inst]] in $macro_cells} {
        set kind macro
    } elseif {[info exists cell_group($name)]} {
        set kind $cell_group($name)
    } else {
        set kind combinational
    }
    set sum($kind) [lmap old $sum($kind) new [lrange $power($name) 0 2] {expr {$old + $new}}]
}

# Print each group's internal, switching and leakage power
foreach name {clock sequential combinational macro} {
    lassign $sum($name) internal switching leakage
    puts [format "%s: %s internal %.4f switching %.4f leakage %.4f total %.4f mW" $check_name $name \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
        [expr {($internal + $switching + $leakage) * 1e3}]]
}
