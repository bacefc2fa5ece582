# Flat design of both levels

# Name the inputs
# The sign-off runs' outputs are read, unless the caller names all four files, as the hand-off does with the
# flow's layouts.
set corner $::env(CORNER)
if {[info exists ::env(FLAT_TOP_NETLIST)]} {
    set partition_netlist $::env(FLAT_PARTITION_NETLIST)
    set top_netlist $::env(FLAT_TOP_NETLIST)
    set partition_spef $::env(FLAT_PARTITION_SPEF)
    set top_spef $::env(FLAT_TOP_SPEF)
    set source_note "which the caller names"
} else {
    set partition_out $::env(PARTITION_OUT)
    set top_out $::env(TOP_OUT)
    set partition_netlist $partition_out/layout/final.v
    set top_netlist $top_out/layout/final.v
    set partition_spef $partition_out/parasitics/$corner.spef
    set top_spef $top_out/parasitics/$corner.spef
    set source_note "which the sign-off run of its level writes"
}
foreach file [list $partition_netlist $top_netlist $partition_spef $top_spef] {
    if {![file isfile $file]} {
        error "$check_name: missing $file, $source_note"
    }
}

# Read the kit at one corner
# Every corner's view is read in a session of its own, as the sign-off run does.
set macro_masters {fakeram_256x128 fakeram7_64x28 fakeram7_256x256 fakeram7_64x256 fakeram7_128x64 fakeregfile_32x46}
set corners [list $corner]
source flow/setup.tcl

# Link the top with the partition's netlist
# The hierarchy is kept so that each partition copy can take the partition's parasitics by its instance path.
puts "$check_name: $corner corner, $top_netlist with $partition_netlist"
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier polc_top

# Find the partition copies in the top's netlist
# Linking renames every copy but the first to a module of its own, so the copies are taken from the netlist.
set channel [open $top_netlist]
set matches [regexp -all -inline -line {^\s*polc_partition\s+(\S+)\s*\(} [read $channel]]
close $channel
set partition_copies [lsort [lmap {match name} $matches {set name}]]
if {[llength $partition_copies] == 0} {
    error "$check_name: $top_netlist holds no polc_partition"
}
foreach copy $partition_copies {
    if {[get_cells -quiet -filter "is_hierarchical == 1" $copy] eq ""} {
        error "$check_name: $copy is no hierarchical instance after linking"
    }
}
puts "$check_name: partition copies [join $partition_copies { }]"

# Read the parasitics of each level
read_spef $top_spef
foreach copy $partition_copies {
    read_spef -path $copy $partition_spef
}

# Fail on loaded nets without parasitics
# A driver whose net has no load, such as an unused carry or SRAM output, has no wire to extract, so it is
# passed over.
set annotation_report $check_dir/annotation_$corner.rpt
report_parasitic_annotation -report_unannotated > $annotation_report
set channel [open $annotation_report]
set annotation [split [string trim [read $channel]] "\n"]
close $channel
set partial_line [lsearch -regexp $annotation {^Found \d+ partially unannotated drivers\.$}]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $annotation 0] -> unannotated] ||
    ![regexp {(\d+)} [lindex $annotation $partial_line] -> partial] ||
    $partial_line != $unannotated + 1 || [llength $annotation] != $unannotated + $partial + 2} {
    error "$check_name: cannot read the driver counts in $annotation_report"
}
set bare 0
foreach line [lrange $annotation 1 $unannotated] {
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        error "$check_name: no driver $name, listed in $annotation_report"
    }
    set net [get_nets -of_objects $driver]
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr bare
    }
}
if {$bare + $partial > 0} {
    error "$check_name: $bare loaded nets without parasitics and $partial partly without, see $annotation_report"
}
puts "$check_name: every loaded net has parasitics, [expr {$unannotated - $bare}] unloaded drivers passed over"

# Name the level that holds a pin
proc region_of {name} {
    foreach copy $::partition_copies {
        if {[string match $copy/* $name]} {
            return $copy
        }
    }
    return top
}
