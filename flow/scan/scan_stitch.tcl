# Scan chain stitching

# Run in a scope of its own, so that the flow's variables stay as they are
namespace eval scan {}
apply {{} {

    set block [ord::get_db_block]
    set die [$block getDieArea]

    # Chain clocks
    # Each chain stays in one clock domain, so no chain needs a lockup latch (DLLx1). At the top, chains 4 to 7 run
    # through the partitions and are wired in the RTL. Only the top stitches each clock gate's flops as one run.
    # The partition's free registers hang on eight taps, and runs by gate gave it 1,974 hold buffers against 1,704.
    switch [$block getName] {
        polc_partition {
            set chain_clocks {0 clk_core 1 clk_core 2 clk_core 3 clk_core}
            set gate_runs 0
        }
        polc_top {
            set chain_clocks {0 clk_link 1 clk_core 2 clk_core 3 clk_core}
            set gate_runs 1
        }
        default {
            error "scan_stitch: no chain plan for [$block getName]"
        }
    }

    # Trace a net back through clock gates and buffers to its clock port
    proc clock_port {net} {
        for {set depth 0} {$depth < 64} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [$bterm getName]
                }
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                return ""
            }
            set clock_pin [$driver findITerm CLK]
            if {$clock_pin eq "NULL"} {
                set clock_pin [$driver getFirstInput]
            }
            set net [$clock_pin getNet]
            if {$net eq "NULL"} {
                return ""
            }
        }
        return ""
    }

    # Find the clock gate above a clock net, or its clock port where no gate stands between
    proc clock_group {net} {
        for {set depth 0} {$depth < 64} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                return [clock_port $net]
            }
            if {[string match ICG* [[$driver getMaster] getName]]} {
                return [$driver getName]
            }
            set net [[$driver getFirstInput] getNet]
        }
        return ""
    }

    # Check that a net carries a tie cell's constant, through buffers and inverters
    proc tied_to_constant {net} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match TIE* $master]} {
                return 1
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                return [tied_to_constant [[$inst getFirstInput] getNet]]
            }
            return 0
        }
        return 0
    }

    # Remove the constant that the RTL ties to a scan output
    proc cut_constant {net} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match TIE* $master]} {
                $iterm disconnect
                if {[[$inst getFirstOutput] getNet] eq "NULL"} {
                    odb::dbInst_destroy $inst
                }
            } else {
                set input [[$inst getFirstInput] getNet]
                odb::dbInst_destroy $inst
                if {[$input getITermCount] == 1 && [$input getBTermCount] == 0} {
                    cut_constant $input
                    odb::dbNet_destroy $input
                }
            }
        }
    }

    # Measure along and away from a pin edge
    proc edge_coordinates {edge die x y} {
        switch $edge {
            right  { return [list $y [expr {[$die xMax] - $x}]] }
            left   { return [list $y [expr {$x - [$die xMin]}]] }
            top    { return [list $x [expr {[$die yMax] - $y}]] }
            bottom { return [list $x [expr {$y - [$die yMin]}]] }
        }
    }

    # Order flops in strips parallel to the pin edge, alternating direction
    proc serpentine {entries strip_pitch outward} {
        set strips [dict create]
        foreach entry $entries {
            lassign $entry inst along depth
            dict lappend strips [expr {int($depth / $strip_pitch)}] $entry
        }
        set strip_order [lsort -integer [dict keys $strips]]
        if {!$outward} {
            set strip_order [lreverse $strip_order]
        }
        set order {}
        set forward 1
        foreach strip $strip_order {
            set sorted [lsort -real -index 1 [dict get $strips $strip]]
            if {!$forward} {
                set sorted [lreverse $sorted]
            }
            lappend order {*}$sorted
            set forward [expr {!$forward}]
        }
        return $order
    }

    # Measure the wire of an order from flop to flop
    proc chain_wire {order} {
        set wire 0
        lassign [lindex $order 0] inst along depth
        foreach entry $order {
            lassign $entry inst next_along next_depth
            set wire [expr {$wire + abs($next_along - $along) + abs($next_depth - $depth)}]
            set along $next_along
            set depth $next_depth
        }
        return $wire
    }

    # Keep the strip pitch that gives the least wire
    # Flops lie dense in the partition's channels and sparse in parts of the top, so no one pitch suits both.
    proc best_serpentine {entries outward dbu} {
        set best {}
        foreach pitch {1.08 2.16 4.32 8.64 17.28} {
            set order [serpentine $entries [expr {round($pitch * $dbu)}] $outward]
            set wire [chain_wire $order]
            if {$best eq "" || $wire < $best_wire} {
                set best $order
                set best_wire $wire
            }
        }
        return [lmap entry $best {lindex $entry 0}]
    }

    # Order a clock gate's flops as one run each
    # Runs follow one another away from the pin edge or towards it, by their mean depth.
    proc grouped_serpentine {entries outward dbu} {
        set groups [dict create]
        foreach entry $entries {
            dict lappend groups [lindex $entry 3] $entry
        }
        set runs {}
        dict for {group members} $groups {
            set depth 0.0
            foreach entry $members {
                set depth [expr {$depth + [lindex $entry 2]}]
            }
            lappend runs [list [expr {$depth / [llength $members]}] $members]
        }
        set runs [lsort -real -index 0 $runs]
        if {!$outward} {
            set runs [lreverse $runs]
        }
        set order {}
        foreach run $runs {
            lappend order {*}[best_serpentine [lindex $run 1] $outward $dbu]
        }
        return $order
    }

    # Read the chain order of an earlier layout
    # Every scan flip-flop stands exactly once in the order, on a chain of its own clock.
    proc read_order {file block flops_by_clock chain_clocks} {
        set clock_of [dict create]
        dict for {clock flops} $flops_by_clock {
            foreach flop $flops {
                dict set clock_of [[lindex $flop 0] getName] $clock
            }
        }
        set channel [open $file]
        set lines [split [read $channel] "\n"]
        close $channel
        set chains [dict create]
        set lengths [dict create]
        foreach line $lines {
            if {[regexp {^chain (\d+) clock (\S+) length (\d+) } $line -> chain clock length]} {
                if {![dict exists $chain_clocks $chain] || [dict get $chain_clocks $chain] ne $clock} {
                    error "scan_stitch: chain $chain on $clock in $file is not in this level's plan"
                }
                dict set chains $chain {}
                dict set lengths $chain $length
            } elseif {[regexp {^  (\S+)$} $line -> name]} {
                if {![dict exists $clock_of $name]} {
                    error "scan_stitch: $name in $file is no scan flip-flop of this netlist, or stands twice"
                }
                if {[dict get $clock_of $name] ne $clock} {
                    error "scan_stitch: $name in $file is clocked by [dict get $clock_of $name], not $clock"
                }
                dict unset clock_of $name
                dict lappend chains $chain [$block findInst $name]
            } elseif {$line ne ""} {
                error "scan_stitch: unread line in $file: $line"
            }
        }
        if {[dict size $clock_of] > 0} {
            error "scan_stitch: [dict size $clock_of] scan flip-flops are on no chain in $file, such as [lindex [dict keys $clock_of] 0]"
        }
        dict for {chain length} $lengths {
            if {[llength [dict get $chains $chain]] != $length} {
                error "scan_stitch: chain $chain in $file lists [llength [dict get $chains $chain]] flip-flops, not $length"
            }
        }
        return $chains
    }

    # Find the scan flip-flops and their clocks
    set flops_by_clock [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            error "scan_stitch: [$inst getName] is already on a chain"
        }
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        if {$clock eq ""} {
            error "scan_stitch: [$inst getName] has no clock port"
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set group [expr {$gate_runs ? [clock_group [[$inst findITerm CLK] getNet]] : ""}]
        dict lappend flops_by_clock $clock [list $inst $x $y $group]
    }
    dict for {clock flops} $flops_by_clock {
        puts "scan_stitch: $clock has [llength $flops] scan flip-flops"
        if {$clock ni [dict values $chain_clocks]} {
            error "scan_stitch: no chain for clock $clock"
        }
    }

    # Find the chain ports
    set ports [dict create]
    foreach {chain clock} $chain_clocks {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan_stitch: no ports for chain $chain"
        }
        if {[[$scan_in getNet] getITermCount] > 0} {
            error "scan_stitch: scan_in\[$chain\] already has loads"
        }
        dict set ports $chain [list $scan_in $scan_out]
    }

    # Take the order of an earlier layout where the settings name one
    set dbu [$block getDbUnitsPerMicron]
    if {[info exists ::scan_order]} {
        set chains [read_order $::scan_order $block $flops_by_clock $chain_clocks]
        puts "scan_stitch: chain order from $::scan_order"
    } else {

        # Find the edge of each chain's scan_in
        set edges [dict create]
        foreach {chain clock} $chain_clocks {
            set scan_in [lindex [dict get $ports $chain] 0]
            lassign [$scan_in getFirstPinLocation] placed in_x in_y
            if {!$placed} {
                error "scan_stitch: scan_in\[$chain\] has no pin location"
            }
            set distances [dict create \
                left [expr {$in_x - [$die xMin]}] right [expr {[$die xMax] - $in_x}] \
                bottom [expr {$in_y - [$die yMin]}] top [expr {[$die yMax] - $in_y}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
            lassign [edge_coordinates $edge $die $in_x $in_y] in_along
            dict set edges $chain [list $edge $in_along]
        }

        # Split each clock into bands of equal count along the pin edge
        # Bands go to the clock's chains in the order of their scan_in pins along the edge.
        set chains [dict create]
        dict for {clock flops} $flops_by_clock {
            set clock_chains {}
            foreach {chain chain_clock} $chain_clocks {
                if {$chain_clock eq $clock} {
                    lappend clock_chains [list $chain [lindex [dict get $edges $chain] 1]]
                }
            }
            set clock_chains [lmap entry [lsort -real -index 1 $clock_chains] {lindex $entry 0}]
            set edge [lindex [dict get $edges [lindex $clock_chains 0]] 0]

            set entries {}
            set sums [dict create]
            foreach flop $flops {
                lassign $flop inst x y group
                set entry [list $inst {*}[edge_coordinates $edge $die $x $y] $group]
                lappend entries $entry
                dict lappend sums $group [lindex $entry 1]
            }
            set entries [lsort -real -index 1 $entries]

            # Keep the flops of each clock gate together along the edge
            # Neighbours under different gates see the skew between the gates' branches, which the hold repair
            # pays for in buffers. Each gate's flops are sorted to its mean position, so a band or half cuts
            # few gates.
            if {$gate_runs} {
                set centres [dict map {group positions} $sums {
                    expr {[tcl::mathop::+ {*}$positions] / double([llength $positions])}
                }]
                set entries [lmap entry $entries {linsert $entry end [dict get $centres [lindex $entry 3]]}]
                set entries [lsort -real -index 4 $entries]
            } else {
                set entries [lmap entry $entries {linsert $entry end [lindex $entry 1]}]
            }

            set count [llength $clock_chains]
            set total [llength $entries]
            set start 0
            for {set band 0} {$band < $count} {incr band} {
                set end [expr {($band + 1) * $total / $count}]
                set band_entries [lrange $entries $start [expr {$end - 1}]]
                set start $end

                # Run out through the half nearer scan_in and back through the other, so both ends lie at the pins
                set half [expr {[llength $band_entries] / 2}]
                set lower [lrange $band_entries 0 [expr {$half - 1}]]
                set upper [lrange $band_entries $half end]
                set chain [lindex $clock_chains $band]
                set in_along [lindex [dict get $edges $chain] 1]
                set upper_start [lindex $upper 0 4]
                if {$in_along < $upper_start} {
                    set order [concat [grouped_serpentine $lower 1 $dbu] [grouped_serpentine $upper 0 $dbu]]
                } else {
                    set order [concat [grouped_serpentine $upper 1 $dbu] [grouped_serpentine $lower 0 $dbu]]
                }
                dict set chains $chain $order
            }
        }
    }
    foreach {chain clock} $chain_clocks {
        if {![dict exists $chains $chain] || [llength [dict get $chains $chain]] == 0} {
            error "scan_stitch: chain $chain on $clock has no flip-flops"
        }
    }

    # Connect each chain from scan_in through QN to SI and out at scan_out
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set report_file [file join $::build_dir scan_chains.txt]
    set report [open $report_file w]
    foreach chain [lsort -integer [dict keys $chains]] {
        lassign [dict get $ports $chain] scan_in scan_out
        set order [dict get $chains $chain]
        set previous [$scan_in getNet]
        set index 0
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
                $output connect $previous
            }
            incr index
        }

        # Drive scan_out from the last flop in place of the RTL's constant
        # A buffer keeps the port off the functional net, so that the port can be taken off a copy of the netlist.
        set out_net [$scan_out getNet]
        if {![tied_to_constant $out_net]} {
            error "scan_stitch: [$scan_out getName] is not tied to a constant"
        }
        cut_constant $out_net
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        set last [lindex $order end]
        foreach supply {VDD VSS} {
            set supply_net [[$last findITerm $supply] getNet]
            if {$supply_net ne "NULL"} {
                [$buffer findITerm $supply] connect $supply_net
            }
        }
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED

        # Estimate the chain's wire from pin to pin
        lassign [$scan_in getFirstPinLocation] placed x y
        set wire 0
        foreach inst $order {
            set box [$inst getBBox]
            set next_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set next_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
            set x $next_x
            set y $next_y
        }
        lassign [$scan_out getFirstPinLocation] placed next_x next_y
        set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]

        set clock [dict get $chain_clocks $chain]
        if {$placed && [[lindex $order 0] isPlaced]} {
            puts [format "scan_stitch: chain %d on %s, %d flip-flops, about %.0f um of wire" \
                $chain $clock [llength $order] [expr {double($wire) / $dbu}]]
        } else {
            puts "scan_stitch: chain $chain on $clock, [llength $order] flip-flops"
        }
        puts $report "chain $chain clock $clock length [llength $order] in [$scan_in getName] out [$scan_out getName]"
        foreach inst $order {
            puts $report "  [$inst getName]"
        }
    }
    close $report
    puts "scan_stitch: wrote $report_file"

} ::scan}
