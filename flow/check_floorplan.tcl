# Floorplan check

set level $::env(LEVEL)
source flow/[dict get {polc_partition partition polc_top top} $level]/settings.tcl
source flow/setup.tcl
if {$level eq "polc_top"} {
    read_lef $partition_dir/$partition_master.lef
}
read_def $::env(DEF)
puts "check_floorplan: $level from $::env(DEF)"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set items 0

# Record one item
proc judge {item passed detail} {
    incr ::items
    if {$passed} {
        puts "check_floorplan: pass $item: $detail"
    } else {
        incr ::failures
        puts "check_floorplan: FAIL $item: $detail"
    }
}

proc microns {value} {
    expr {$value / $::dbu}
}

proc near {a b {tolerance 0.001}} {
    expr {abs($a - $b) <= $tolerance}
}

# Collect macros and cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Read the locked layer limits
set limits_file signoff/$level.limits.toml
set channel [open $limits_file]
set limits [read $channel]
close $channel
if {![regexp {(?n)^top_layer\s*=\s*"(\w+)"} $limits -> limit_layer] ||
    ![regexp {(?n)^top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer]} {
    error "check_floorplan: no routing limits in $limits_file"
}
set tech [ord::get_db_tech]
proc level_of {layer} {
    [$::tech findLayer $layer] getRoutingLevel
}

# Check the routing layers
judge routing_layers [expr {$max_routing_layer eq $limit_layer}] \
    "the flow routes up to $max_routing_layer, the limit is $limit_layer"
judge supply_pin_layer [expr {$supply_pin_layer eq $limit_supply_layer}] \
    "supply pins on $supply_pin_layer, the limit is $limit_supply_layer"
set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getRoutingLevel] > [level_of $limit_supply_layer]} {
                incr high_wires
            }
        }
    }
}
judge supply_wires [expr {$high_wires == 0}] "$high_wires supply shapes above $limit_supply_layer"

# Sort the pins
set signal_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $bterm
    } else {
        lappend signal_pins $bterm
    }
}

# Check supply pin layers
# Straps that run out to the die edge also leave pin shapes there, below the pin layer.
set on_pin_layer {}
set above {}
foreach bterm $supply_pins {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq $supply_pin_layer} {
                lappend on_pin_layer [$bterm getName]
            } elseif {[$layer getRoutingLevel] > [level_of $supply_pin_layer]} {
                lappend above [$bterm getName]
            }
        }
    }
}
set on_pin_layer [lsort -unique $on_pin_layer]
judge supply_pins [expr {[llength $supply_pins] >= 2 && [llength $on_pin_layer] == [llength $supply_pins] && [llength $above] == 0}] \
    "[llength $on_pin_layer] of [llength $supply_pins] supply pins on $supply_pin_layer, [llength [lsort -unique $above]] with shapes above it"

# Find a pin's edge, layer and centre
proc pin_place {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die $::die
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge none
    if {[$box xMin] <= [$die xMin]} {
        set edge left
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge right
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge bottom
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge top
    }
    list $edge [[$box getTechLayer] getName] [microns $x] [microns $y]
}

# Check each pin group's edge, layer and stretch
proc check_pin_groups {groups} {
    set assigned {}
    foreach {group edge layer range patterns} $groups {
        set members {}
        foreach bterm $::signal_pins {
            foreach pattern $patterns {
                if {[string match $pattern [$bterm getName]]} {
                    lappend members $bterm
                    break
                }
            }
        }
        set strays {}
        foreach bterm $members {
            lassign [pin_place $bterm] pin_edge pin_layer x y
            set along [expr {$edge in {left right} ? $y : $x}]
            dict set assigned [$bterm getName] [list $group $along]
            if {$pin_edge ne $edge || $pin_layer ne $layer || $along < [lindex $range 0] || $along > [lindex $range 1]} {
                lappend strays [$bterm getName]
            }
        }
        judge pins_$group [expr {[llength $members] > 0 && [llength $strays] == 0}] \
            "[llength $members] pins on the $edge edge, $layer, from [lindex $range 0] to [lindex $range 1] um; off it: [lrange $strays 0 4]"
    }
    set unassigned [lmap bterm $::signal_pins {expr {[dict exists $assigned [$bterm getName]] ? [continue] : [$bterm getName]}}]
    return [list $assigned $unassigned]
}

# Check that groups along one edge do not interleave
proc check_pin_order {assigned edge_of} {
    foreach edge [lsort -unique [dict values $edge_of]] {
        set along {}
        dict for {name entry} $assigned {
            lassign $entry group position
            if {[dict get $edge_of $group] eq $edge} {
                lappend along [list $position $group]
            }
        }
        set runs {}
        foreach entry [lsort -real -index 0 $along] {
            if {[lindex $runs end] ne [lindex $entry 1]} {
                lappend runs [lindex $entry 1]
            }
        }
        judge pin_order_$edge [expr {[llength $runs] == [llength [lsort -unique $runs]]}] \
            "groups along the $edge edge, in order: $runs"
    }
}

if {$level eq "polc_partition"} {

    # Check the outline and utilization
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $area / $core_area}]
    judge die [expr {[near [microns [$die dx]] $die_width] && [near [microns [$die dy]] $die_height]}] \
        "die [microns [$die dx]] x [microns [$die dy]] um, settings $die_width x $die_height um"
    judge utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
        [format "%.2f%% of %.0f um2, target %.1f%% +- %.1f" $utilization $core_area $target_utilization $utilization_tolerance]

    # Check each macro's column, orientation and channel
    foreach {channel names} $channel_macros {
        lassign [dict get $channels $channel] left right
        foreach name $names {
            set macro [find_macro u_coef_read.$name.u_macro]
            set box [$macro getBBox]
            set orientation [$macro getOrient]
            set facing [microns [expr {$orientation eq "MY" ? [$box xMax] : [$box xMin]}]]
            set faces [expr {$orientation eq "MY" ? [near $facing $left] : [near $facing $right]}]
            judge macro_$name [expr {$orientation in {R0 MY} && $faces}] \
                "$orientation at x [microns [$box xMin]], pin edge at $facing um, channel $channel from $left to $right um"
        }
    }
    set macro [find_macro u_prediction.u_prediction_ram.u_macro]
    set box [$macro getBBox]
    lassign [dict get $channels 3] left right
    judge macro_prediction [expr {[microns [$box xMin]] >= $left && [microns [$box xMax]] <= $right}] \
        "x [microns [$box xMin]] to [microns [$box xMax]] um, channel 3 from $left to $right um"

    # Check the bands above and below the columns
    set column_bottom [microns [$core yMax]]
    set column_top [microns [$core yMin]]
    foreach macro $macros {
        if {[regexp {u_(d|r0|r1)_ram_} [$macro getName]]} {
            set column_bottom [expr {min($column_bottom, [microns [[$macro getBBox] yMin]])}]
            set column_top [expr {max($column_top, [microns [[$macro getBBox] yMax]])}]
        }
    }
    set below [expr {$column_bottom - [microns [$core yMin]]}]
    set above [expr {[microns [$core yMax]] - $column_top}]
    judge bands [expr {$below >= $min_band && $above >= $min_band}] \
        [format "%.2f um below and %.2f um above the columns, at least %.1f um" $below $above $min_band]

    # Check that each pre-mux sits in its channel
    foreach {channel strip} $premux_strips {
        lassign [dict get $channels $channel] left right
        set members 0
        set outside {}
        foreach inst $cells {
            if {[regexp "(^|\[./\])u_channel_$channel\[./\]" [$inst getName]]} {
                incr members
                lassign [$inst getLocation] x y
                if {[microns $x] < $left || [microns $x] > $right} {
                    lappend outside [$inst getName]
                }
            }
        }
        judge premux_$channel [expr {$members > 0 && [llength $outside] == 0}] \
            "$members cells, [llength $outside] outside channel $channel"
    }

    # Check the pins
    set groups {}
    set edge_of [dict create]
    foreach {group range patterns} $pin_groups {
        lappend groups $group $pin_edge $pin_layer $range $patterns
        dict set edge_of $group $pin_edge
    }
    lassign [check_pin_groups $groups] assigned unassigned
    judge pins_ungrouped [expr {$unassigned eq $clock_pin}] "pins in no group: $unassigned"
    check_pin_order $assigned $edge_of
    lassign [pin_place [$block findBTerm $clock_pin]] edge layer x y
    set middle [expr {[microns [$die dy]] / 2}]
    judge clock_pin [expr {$edge eq $pin_edge && $layer eq $pin_layer && abs($y - $middle) <= 0.5}] \
        "$clock_pin on the $edge edge, $layer, at y $y um, mid-height $middle um"

} else {

    # Check the outline
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    set aspect [expr {$width / $height}]
    judge aspect_ratio [expr {abs($aspect / $target_aspect_ratio - 1.0) <= 0.005}] \
        [format "die %.3f x %.3f um, width %.4f times the height, target %.2f" $width $height $aspect $target_aspect_ratio]
    # Check that rows stand only in the spine and the port islands
    lassign $spine spine_left spine_bottom spine_right spine_top
    set stray_rows {}
    set spine_rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x0 [microns [$box xMin]]
        set y0 [microns [$box yMin]]
        set x1 [microns [$box xMax]]
        set y1 [microns [$box yMax]]
        if {$x0 >= $spine_left - 0.001 && $x1 <= $spine_right + 0.001} {
            incr spine_rows
            continue
        }
        set in_island 0
        foreach {island area} $port_islands {
            lassign $area left bottom right top
            if {$x0 >= $left - 0.001 && $x1 <= $right + 0.001 && $y0 >= $bottom - 0.001 && $y1 <= $top + 0.001} {
                set in_island 1
            }
        }
        if {!$in_island} {
            lappend stray_rows [$row getName]
        }
    }
    judge spine [expr {$spine_rows > 0 && [llength $stray_rows] == 0}] \
        "$spine_rows rows in the spine from x $spine_left to $spine_right um, [llength $stray_rows] rows outside it and the port islands [lrange $stray_rows 0 4]"

    # Check each partition's orientation and its channels
    set boxes {}
    foreach {name location orientation} $partitions {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set west [expr {[microns [$box xMax]] <= $spine_left}]
        set expected [expr {$west ? "R0" : "MY"}]
        set gap [expr {$west ? $spine_left - [microns [$box xMax]] : [microns [$box xMin]] - $spine_right}]
        judge partition_$name [expr {[$inst getOrient] eq $expected && $gap >= 0 && $gap <= $max_channel_width}] \
            [format "%s, pin edge %.3f um from the spine" [$inst getOrient] $gap]
        lappend boxes $name $box
    }
    foreach {south north} {u_partition_0 u_partition_1 u_partition_2 u_partition_3} {
        set gap [microns [expr {[[dict get $boxes $north] yMin] - [[dict get $boxes $south] yMax]}]]
        judge channel_${south}_$north [expr {$gap > 0 && $gap <= $max_channel_width}] [format "%.3f um between the partitions" $gap]
    }

    # Check the spine macros
    set middle [expr {$height / 2}]
    foreach {path location orientation} $spine_macros {
        set macro [find_macro $path]
        set box [$macro getBBox]
        set x0 [microns [$box xMin]]
        set x1 [microns [$box xMax]]
        set y0 [microns [$box yMin]]
        set y1 [microns [$box yMax]]
        set inside [expr {$x0 >= $spine_left && $x1 <= $spine_right}]
        switch -glob $path {
            *u_cov_ram_* {
                set place [expr {$y0 - $spine_bottom <= 1.0 || $spine_top - $y1 <= 1.0}]
                set detail "at an end of the spine"
            }
            *u_fifo_ram_* {
                set place [expr {[near $x0 $spine_left] && abs(($y0 + $y1) / 2 - $middle) <= 30.0}]
                set detail "on the west side near mid-height"
            }
            *u_state_ram* {
                set place [expr {[near $x1 $spine_right] && abs(($y0 + $y1) / 2 - $middle) <= 30.0}]
                set detail "on the east side near mid-height"
            }
            default {
                set place 1
                set detail "in the spine"
            }
        }
        set faces [expr {[$macro getOrient] eq ($x0 - $spine_left < $spine_right - $x1 ? "MY" : "R0")}]
        judge macro_[lindex [split $path .] end-1] [expr {$inside && $place && $faces}] \
            [format "%s at %.3f %.3f um, %s" [$macro getOrient] $x0 $y0 $detail]
    }

    # Check the pins
    lassign [check_pin_groups $pin_groups] assigned unassigned
    judge pins_ungrouped [expr {[llength $unassigned] == 0}] "pins in no group: $unassigned"
    set edge_of [dict create]
    foreach {group edge layer range patterns} $pin_groups {
        dict set edge_of $group $edge
    }
    check_pin_order $assigned $edge_of
    if {![info exists side_pin_centre]} {
        set side_pin_centre $middle
    }
    foreach {group edge} {link left cmd right} {
        set along [lmap {name entry} $assigned {expr {[lindex $entry 0] eq $group ? [lindex $entry 1] : [continue]}}]
        set centre [expr {([tcl::mathfunc::min {*}$along] + [tcl::mathfunc::max {*}$along]) / 2}]
        judge centred_$group [expr {abs($centre - $side_pin_centre) <= 5.0}] \
            [format "centre %.2f um, target %.2f um" $centre $side_pin_centre]
    }
    set along [lmap {name entry} $assigned {expr {[lindex $entry 0] eq "scan" ? [lindex $entry 1] : [continue]}}]
    judge scan_over_spine [expr {[tcl::mathfunc::min {*}$along] >= $spine_left && [tcl::mathfunc::max {*}$along] <= $spine_right}] \
        [format "scan pins from %.2f to %.2f um" [tcl::mathfunc::min {*}$along] [tcl::mathfunc::max {*}$along]]
    set along [lmap {name entry} $assigned {expr {[lindex $entry 0] eq "clock" ? [lindex $entry 1] : [continue]}}]
    judge clock_corner [expr {[tcl::mathfunc::max {*}$along] <= 0.1 * $width}] \
        [format "clock and reset pins within %.2f um of the west corner" [tcl::mathfunc::max {*}$along]]
}

# Check the keep-outs
# No row and no cell comes closer to a macro than its halo.
set halo [expr {round($macro_halo * $dbu) - 1}]
set intrusions {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set other [$row getBBox]
        if {[$other xMin] < $x1 && $x0 < [$other xMax] && [$other yMin] < $y1 && $y0 < [$other yMax]} {
            lappend intrusions "[$row getName] at [$macro getName]"
        }
    }
    foreach inst $cells {
        set other [$inst getBBox]
        if {[$other xMin] < $x1 && $x0 < [$other xMax] && [$other yMin] < $y1 && $y0 < [$other yMax]} {
            lappend intrusions "[$inst getName] at [$macro getName]"
        }
    }
}
judge keep_outs [expr {[llength $intrusions] == 0}] \
    "[llength $intrusions] rows or cells within $macro_halo um of a macro: [lrange $intrusions 0 2]"

# Scan chains are not stitched before placement, so this check does not trace them yet.
puts "check_floorplan: scan chains not checked, they are stitched after placement"
puts "check_floorplan: $level, $items items, $failures failed"
if {$failures > 0} {
    exit 1
}
