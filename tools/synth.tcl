# Synthesis of one level
#   gatesyn tools/synth.tcl LEVEL OUT_DIR [THREADS]

lassign $argv level out_dir threads
if {$level ni {polc_partition polc_top}} {
    error "level must be polc_partition or polc_top, not '$level'"
}
if {$threads eq ""} {
    set threads 4
}
set_thread_count $threads
file mkdir $out_dir
puts "synth: $level into $out_dir on $threads threads"

# Slow-corner cells, three thresholds
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}

# Macro views last, since the first library sets the units
if {$level eq "polc_partition"} {
    set macros {fakeram_256x128 fakeram7_64x28}
} else {
    set macros {fakeram7_256x256 fakeram7_64x256 fakeram7_128x64 fakeregfile_32x46}
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# Technology and cell views for the wire estimate
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

# Bar cells without a scan twin
# DFFHQx4, the negative-edge and set-reset flops and the latches can't be swapped for scan flops. Scan flops come in only at scan insertion, and the fractional sizes stay out as the platform bars them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF*}

# Keep registers as written
# Keep every register under its RTL name and polarity, so that sign-off's register-by-register comparison finds each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set rtl [lsort [glob rtl/common/*.v]]
if {$level eq "polc_partition"} {
    lappend rtl {*}[lsort [glob rtl/partition/*.v]]
    read_rtl -top polc_partition {*}$rtl
} else {
    lappend rtl {*}[lsort [glob rtl/top/*.v]] rtl/partition/polc_partition.v
    read_rtl -top polc_top -blackbox polc_partition {*}$rtl
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Synthesize with stages for the equivalence check
puts "synth: mapping"
synthesize -stages $out_dir/stages

# Report
report_results

# Count cells as the sign-off size check does, buffers and ties aside
set standard 0
set logic 0
set slvt 0
set standard_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {$area eq ""} {
        continue
    }
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set master [get_property $cell ref_name]
    incr standard
    set standard_area [expr {$standard_area + $area}]
    if {[string match *_SL $master]} {
        incr slvt
    }
    if {![get_property $cell is_buffer] && ![string match TIE* $master]} {
        incr logic
    }
}
set summary [format "%s: %d standard cells, %d logic cells, SLVT %.1f%%, cell area %.1f um2, macro area %.1f um2" \
    $level $standard $logic [expr {100.0 * $slvt / max($standard, 1)}] $standard_area $macro_area]
puts "synth: $summary"
set channel [open $out_dir/summary.txt w]
puts $channel $summary
close $channel
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_self_check > $out_dir/self_check.rpt

# Write the netlist and its register record
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
file copy -force constraints/$level.func.sdc $out_dir/synth.sdc
puts "synth: wrote $out_dir/synth.v"
