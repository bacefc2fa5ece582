# Scan shift simulation

if {[llength $argv] ni {3 5}} {
    puts stderr "usage: scan_shift.tcl OUT_DIR NETLIST CHAINS \[PARTITION_NETLIST PARTITION_CHAINS\]"
    exit 2
}
lassign $argv out_dir netlist chains_file partition_netlist partition_chains_file
set simulate [expr {[info exists env(SIM_RUN)] ? $env(SIM_RUN) : "tools/simulate.sh"}]
set yosys [expr {[info exists env(YOSYS)] ? $env(YOSYS) : "yosys"}]
set started [clock seconds]
file mkdir $out_dir

# Report a failure and stop
proc fail {message} {
    puts "scan shift: $message"
    puts "scan shift: FAIL"
    exit 1
}

# Read a whole file
proc read_file {path} {
    if {![file readable $path]} {
        fail "can't read $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Read chain lengths from a stitch report
proc read_chains {path} {
    set lengths [dict create]
    foreach line [split [read_file $path] \n] {
        if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> chain clock length]} {
            dict set lengths $chain $length
        }
    }
    if {[dict size $lengths] == 0} {
        fail "no chains in $path"
    }
    return $lengths
}

# Read a netlist's top module: name, ports, scan flip-flops and partition instances
proc read_netlist {path} {
    set design ""
    set ports {}
    set flops 0
    set spares 0
    set partitions 0
    foreach line [split [read_file $path] \n] {
        if {$design eq ""} {
            regexp {^\s*module\s+(\w+)} $line -> design
        } elseif {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $line -> direction msb lsb port]} {
            lappend ports $direction $port [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
        } elseif {[regexp {^\s*SDFHx[1-4]_ASAP7_75t_(?:L|R|SL)\s+(\S+)} $line -> instance]} {
            if {[string match spare_* $instance]} {
                incr spares
            } else {
                incr flops
            }
        } elseif {[regexp {^\s*polc_partition\s} $line]} {
            incr partitions
        } elseif {[regexp {^\s*endmodule} $line]} {
            break
        }
    }
    if {$design eq ""} {
        fail "no module in $path"
    }
    return [dict create design $design ports $ports flops $flops spares $spares partitions $partitions]
}

# Check that every scan flip-flop of a netlist is on a chain
proc check_coverage {netlist lengths} {
    set chained [tcl::mathop::+ {*}[dict values $lengths]]
    puts "scan shift: [dict get $netlist design] has [dict get $netlist flops] scan flip-flops, $chained on its chains"
    if {[dict get $netlist spares] > 0} {
        puts "scan shift: [dict get $netlist design] also holds [dict get $netlist spares] spare scan flip-flops, tied and on no chain"
    }
    if {[dict get $netlist flops] != $chained} {
        fail "[dict get $netlist design] has scan flip-flops off its chains"
    }
}

# Read the netlists and the expected lengths
set top [read_netlist $netlist]
set design [dict get $top design]
set ports [dict get $top ports]
set lengths [read_chains $chains_file]
check_coverage $top $lengths
set sources [list $netlist]

# Chain 4+k of the top runs through chain k of every partition in turn
set partitions [dict get $top partitions]
if {$partitions > 0} {
    if {$partition_netlist eq ""} {
        fail "$design holds $partitions partitions: give the partition's netlist and chains"
    }
    set partition_lengths [read_chains $partition_chains_file]
    check_coverage [read_netlist $partition_netlist] $partition_lengths
    dict for {chain length} $partition_lengths {
        dict set lengths [expr {$chain + 4}] [expr {$partitions * $length}]
    }
    lappend sources $partition_netlist
}

# Count the chains at scan_out
set chains 0
foreach {direction port width} $ports {
    if {$port eq "scan_out"} {
        set chains $width
    }
}
if {$chains == 0} {
    fail "$design has no scan_out port"
}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $lengths $chain]} {
        fail "no length for chain $chain"
    }
}

# Write the lengths for the testbench
set channel [open $out_dir/lengths.hex w]
for {set chain 0} {$chain < $chains} {incr chain} {
    puts $channel [format %08x [dict get $lengths $chain]]
}
close $channel
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set cycles [expr {$longest + 64}]

# Wrap the design with scan_en high, both clocks on one shift clock and resets released
set connections {}
foreach {direction port width} $ports {
    if {$direction eq "output"} {
        set signal [expr {$port eq "scan_out" ? "scan_out" : ""}]
    } elseif {[string match clk_* $port]} {
        set signal clock
    } elseif {$port eq "scan_en"} {
        set signal "1'b1"
    } elseif {$port eq "scan_in"} {
        set signal scan_in
    } elseif {[string match *_n $port]} {
        set signal "{$width{1'b1}}"
    } else {
        set signal "{$width{1'b0}}"
    }
    lappend connections "    .$port ($signal)"
}
set channel [open $out_dir/scan_dut.v w]
puts $channel "// Scan shift wrapper of $design, written by tests/scan/scan_shift.tcl"
puts $channel "module scan_dut (input clock, input \[[expr {$chains - 1}]:0\] scan_in, output \[[expr {$chains - 1}]:0\] scan_out);"
puts $channel "  $design dut ("
puts $channel [join $connections ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel

# Build the combinational cell models from the kit's Liberty
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set reads {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend reads "read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]"
    }
}
puts "scan shift: writing cell models"
if {[catch {exec $yosys -q -l $out_dir/cells.log -p "[join $reads {; }]; write_verilog -noattr $out_dir/cells.v"} message]} {
    fail "cell models: $message"
}

# Compile the testbench and the netlists
set script_dir [file dirname [info script]]
set macro_dir [file join $script_dir .. .. tb macros]
lappend sources $script_dir/scan_cells.v $out_dir/cells.v {*}[lsort [glob $macro_dir/*.v]] \
    $out_dir/scan_dut.v $script_dir/scan_shift_tb.v
puts "scan shift: simulating $design, $chains chains, $cycles cycles"
set run [list {*}$simulate scan_shift_tb CHAINS=$chains CYCLES=$cycles -- {*}$sources +lengths=$out_dir/lengths.hex]
set status [catch {exec {*}$run 2>@1} output]
set channel [open $out_dir/sim.log w]
puts $channel $output
close $channel
puts $output

# Judge the run by its exit status and one PASS line a chain
set passed [regexp -all -line {^chain \d+: length \d+, .*, PASS$} $output]
puts "scan shift: $passed of $chains chains pass in [expr {[clock seconds] - $started}] s"
if {$status != 0 || $passed != $chains || ![string match "*all $chains chains PASS*" $output]} {
    fail "$design, [expr {$chains - $passed}] of $chains chains"
}
puts "scan shift: PASS"
