# Saturating field 14: connect the spares

source flow/top/settings.tcl
set corners {SS}
source flow/setup.tcl
source flow/checks.tcl
source flow/top/report.tcl
source eco/saturation/settings.tcl

set start_dir $::env(SATURATION_START)
set partition_dir $::env(SATURATION_PARTITION_DIR)
set eco_dir $::env(SATURATION_DIR)
set build_dir $eco_dir
file mkdir $eco_dir

# Read release 1.2's top with its spared partition's views
read_lef $partition_dir/views/polc_partition.lef
read_liberty $partition_dir/views/polc_partition_SS.lib
puts "saturation: reading $start_dir/6_final.odb"
read_db $start_dir/6_final.odb
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the counter's registers
set registers {}
set register_bits [dict create]
foreach inst [$block getInsts] {
    if {[regexp $saturation_registers [$inst getName] -> bit]} {
        lappend registers $inst
        dict set register_bits $bit $inst
    }
}
if {[llength $registers] != $saturation_register_count} {
    error "saturation: [llength $registers] registers match $saturation_registers, not $saturation_register_count"
}
set centre_x 0.0
set centre_y 0.0
foreach inst $registers {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set centre_x [expr {$centre_x + ($x + [$master getWidth] / 2.0) / $dbu / $saturation_register_count}]
    set centre_y [expr {$centre_y + ($y + [$master getHeight] / 2.0) / $dbu / $saturation_register_count}]
}
puts [format "saturation: %d counter registers about (%.1f, %.1f) um" [llength $registers] $centre_x $centre_y]

# Time the counter's paths on the released parasitics
proc report_counter {label} {
    set pins {}
    foreach inst $::registers {
        lappend pins [$inst getName]/D
    }
    set path [find_timing_paths -path_delay max -to [get_pins $pins] -group_path_count 1]
    puts [format "saturation: %s, worst setup slack into the counter %.1f ps" $label [get_property $path slack]]
    report_checks -path_delay max -to [get_pins $pins] -fields {fanout capacitance slew} -digits 1 \
        > $::eco_dir/[string map {" " _} $label]_setup.rpt
    report_checks -path_delay min -to [get_pins $pins] -fields {fanout capacitance slew} -digits 1 \
        > $::eco_dir/[string map {" " _} $label]_hold.rpt
}
read_spef $start_dir/6_final.spef
report_counter "released"
estimate_parasitics -placement
report_counter "released estimate"

# Read the patch
set patch_file [expr {[info exists ::env(SATURATION_PATCH)] ? $::env(SATURATION_PATCH) : "eco/saturation/patch.txt"}]
set channel [open $patch_file]
set spares {}
set moves {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    switch -- [lindex $line 0] {
        spare { lappend spares [lrange $line 1 end] }
        move { lappend moves [lrange $line 1 end] }
        default { error "saturation: unread line in $patch_file: $line" }
    }
}
close $channel

# Find or create a net of the patch
# Released nets must exist; new nets carry the eco2_ prefix.
set changed_nets [dict create]
proc patch_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco2_* $name]} {
            error "saturation: no released net $name"
        }
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
    }
    dict set ::changed_nets $name 1
    return $net
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed_nets [$old getName] 1
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
}

# Take the spares
foreach spare $spares {
    lassign $spare cluster kind
    set name spare_${cluster}_$kind
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "saturation: no spare $name"
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set distance [expr {hypot(($x + [$master getWidth] / 2.0) / $dbu - $centre_x, ($y + [$master getHeight] / 2.0) / $dbu - $centre_y)}]
    if {$distance > $saturation_reach} {
        error [format "saturation: %s stands %.1f um from the counter, beyond %.1f um" $name $distance $saturation_reach]
    }
    $inst setDoNotTouch 0
    foreach connection [lrange $spare 2 end] {
        lassign [split $connection =] pin net_name
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "saturation: $name ([$master getName]) has no pin $pin"
        }
        move_pin $iterm [patch_net $net_name]
    }
    puts [format "saturation: %s (%s) at %.1f um, %s" $name [$master getName] $distance [lrange $spare 2 end]]
}

# Move the released pins
foreach move $moves {
    lassign $move inst_name pin old_name new_name
    if {[regexp {^register:(\d+)$} $inst_name -> bit]} {
        set inst [dict get $register_bits $bit]
    } else {
        set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
        error "saturation: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne $old_name} {
        error "saturation: $inst_name/$pin is not on $old_name as in release 1.2"
    }
    move_pin $iterm [patch_net $new_name]
    puts "saturation: $inst_name/$pin moved from $old_name to $new_name"
}

# Clear the changed nets' wires
# The router lays them out again in a session of their own, with every other net held.
set wired 0
foreach name [lsort [dict keys $changed_nets]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wired
    }
    $net setWireOrdered 0
}
puts "saturation: [dict size $changed_nets] changed nets, $wired of them with released wires cleared"
set channel [open $eco_dir/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed_nets]] \n]
close $channel

# Estimate the new paths on placement
estimate_parasitics -placement
report_counter "patched estimate"
set taken_outputs {}
foreach spare $spares {
    lappend taken_outputs spare_[lindex $spare 0]_[lindex $spare 1]/Y
}
foreach delay {max min} {
    set path [find_timing_paths -path_delay $delay -through [get_pins $taken_outputs] -group_path_count 1]
    puts [format "saturation: patched estimate, worst %s slack through the taken spares %.1f ps" \
        [dict get {max setup min hold} $delay] [get_property $path slack]]
    report_checks -path_delay $delay -through [get_pins $taken_outputs] -fields {fanout capacitance slew} -digits 1 \
        > $eco_dir/patched_estimate_spares_$delay.rpt
}

# Save the edited design
write_db $eco_dir/edited.odb
write_def $eco_dir/edited.def
puts "saturation: wrote $eco_dir/edited.odb and edited.def"
