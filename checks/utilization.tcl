# Partition utilization

set check_name utilization
set target $::env(TARGET_PCT)
set tolerance $::env(TOLERANCE_PCT)
set def_file $::env(PARTITION_OUT)/layout/final.def
if {![file isfile $def_file]} {
    error "$check_name: missing $def_file, which the partition's sign-off run writes"
}

# Read the final layout
set macro_masters {fakeram_256x128 fakeram7_64x28}
source flow/setup.tcl
read_def $def_file
puts "$check_name: polc_partition from $def_file"

# Sum the placed area by kind
# Filler and decap cells are left out, because they only fill the sites that remain after routing.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach kind {cells taps macros fill} {
    set area($kind) 0.0
    set count($kind) 0
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        error "$check_name: [$inst getName] is not placed"
    }
    set master [$inst getMaster]
    switch -glob -- [$master getType] {
        BLOCK* {
            set kind macros
        }
        CORE_WELLTAP {
            set kind taps
        }
        CORE_SPACER {
            set kind fill
        }
        CORE* {
            set kind cells
        }
        default {
            error "$check_name: [$inst getName] is a [$master getType], which has no place in the count"
        }
    }
    set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    incr count($kind)
}
foreach kind {cells taps macros fill} {
    puts [format "%s: %-6s %6d instances, %9.1f um2" $check_name $kind $count($kind) $area($kind)]
}

# Judge against the target
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set placed [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {100.0 * $placed / $core_area}]
set verdict pass
if {abs($utilization - $target) > $tolerance} {
    set verdict FAIL
}
puts [format "%s: %.1f um2 placed in a core of %.1f um2, %.2f%%, target %.1f%% +- %.1f, %s" \
    $check_name $placed $core_area $utilization $target $tolerance $verdict]
if {$verdict eq "FAIL"} {
    error "$check_name: polc_partition utilization off its target"
}
