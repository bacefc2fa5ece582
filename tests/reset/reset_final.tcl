# Four-state reset check on the final netlists
#
# Runs the testbench's +test=xcheck on the top's final netlist with the partition's final netlist, the
# kit's combinational cells written from Liberty, the flip-flop models of the scan shift simulation and
# the project's macro models. Every register without a reset starts unknown, so the run fails if a
# control output (link_ready, cmd_valid, cmd_type) or a reply's header is unknown once reset has acted,
# or if no frame and no STATUS reply come out after reset.

if {[llength $argv] != 3} {
    puts stderr "usage: reset_final.tcl OUT_DIR TOP_NETLIST PARTITION_NETLIST"
    exit 2
}
lassign $argv out_dir top_netlist partition_netlist
set simulate [expr {[info exists env(SIM_RUN)] ? $env(SIM_RUN) : "tools/simulate.sh"}]
set yosys [expr {[info exists env(YOSYS)] ? $env(YOSYS) : "yosys"}]
set started [clock seconds]
file mkdir $out_dir

proc fail {message} {
    puts "reset check: $message"
    puts "reset check: FAIL"
    exit 1
}

# Each netlist must hold its design's module
foreach {path design} [list $top_netlist polc_top $partition_netlist polc_partition] {
    if {![file readable $path]} {
        fail "can't read $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp "(?n)^\\s*module\\s+$design\\M" $text]} {
        fail "$path holds no module $design"
    }
}

# Combinational cell models from the kit's Liberty
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set reads {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            fail "no single Liberty file for $group $vt in $lib_dir"
        }
        lappend reads "read_liberty [lindex $found 0]"
    }
}
puts "reset check: writing cell models"
if {[catch {exec $yosys -q -l $out_dir/cells.log -p "[join $reads {; }]; write_verilog -noattr $out_dir/cells.v"} message]} {
    fail "cell models: $message"
}

set root [file normalize [file join [file dirname [info script]] .. ..]]
set sources [list $top_netlist $partition_netlist $root/tests/scan/scan_cells.v $out_dir/cells.v \
    {*}[lsort [glob $root/tb/macros/*.v]] $root/tb/polc_tb_pkg.sv $root/tb/polc_tb.sv]
puts "reset check: simulating polc_tb +test=xcheck on $top_netlist and $partition_netlist"
set run [list {*}$simulate polc_tb -- {*}$sources +test=xcheck]
set status [catch {exec {*}$run 2>@1} output]
set channel [open $out_dir/sim.log w]
puts $channel $output
close $channel

# The run passes when its last line is BENCH PASS and no line reports a failure
set lines [lsearch -all -inline -not -regexp [split $output \n] {^\s*$}]
foreach line [lrange $lines end-5 end] {
    puts $line
}
set elapsed [expr {[clock seconds] - $started}]
if {$status != 0 || [lindex $lines end] ne "BENCH PASS" || [regexp -line {BENCH FAIL|^%?Error} $output]} {
    fail "see $out_dir/sim.log ($elapsed s)"
}
puts "reset check: PASS in $elapsed s"
