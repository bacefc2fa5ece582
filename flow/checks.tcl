# Flow checks

# Count object queries that find nothing
# A query in the constraints that matches nothing leaves its constraint out without an error, so each one fails the run.
proc note_empty_query {command code result operation} {
    if {$code == 0 && $result eq "" && [lsearch -exact $command -quiet] < 0} {
        incr ::empty_queries
        puts "check: '$command' matches nothing"
    }
}

proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::empty_queries 0
    foreach query $queries {
        trace add execution $query leave note_empty_query
    }
    read_sdc $file
    foreach query $queries {
        trace remove execution $query leave note_empty_query
    }
    if {$::empty_queries > 0} {
        error "check: $::empty_queries constraint queries in $file match nothing"
    }
    puts "check: every query in $file matches"
}

# Fail on unconstrained endpoints and ports
# The setup check also lists endpoints that only a set_max_delay from an unclocked input bounds, such as a reset
# synchronizer's first stage, so an endpoint with a finite setup slack counts as constrained. An endpoint with no
# arrival, such as a scan output that a partition's model leaves untimed before scan insertion, is passed over
# like a constant.
proc check_endpoints {report} {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set open_endpoints {}
    foreach line $lines {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            set object [get_pins -quiet $name]
            if {$object eq ""} {
                set object [get_ports -quiet $name]
            }
            if {$object eq "" || ([get_property $object slack_max] eq "INF" && [get_property $object arrival_max] ne "-INF")} {
                lappend open_endpoints $name
            }
        }
    }
    if {[llength $open_endpoints] > 0} {
        puts "check: unconstrained: [join $open_endpoints { }]"
        error "check: [llength $open_endpoints] unconstrained endpoints or ports, see $report"
    }
    puts "check: every endpoint and port is constrained"
}

# Fail on unconnected supply pins
proc check_supplies {nets} {
    set block [ord::get_db_block]
    set open_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open_pins
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
    if {$open_pins > 0} {
        error "check: $open_pins supply pins unconnected"
    }
    foreach net $nets {
        check_power_grid -net $net
    }
    puts "check: every supply pin is on [join $nets { or }], and both grids are whole"
}

# Fail on illegal macros
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults 0
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "check: macro [$macro getName] is not fixed"
            incr faults
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            puts "check: macro [$macro getName] leaves the die"
            incr faults
        }
    }
    foreach first $macros {
        foreach second [lrange $macros [lsearch -exact $macros $first]+1 end] {
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                puts "check: macros [$first getName] and [$second getName] overlap"
                incr faults
            }
        }
    }
    if {$faults > 0} {
        error "check: $faults macro placement faults"
    }
    puts "check: [llength $macros] macros fixed inside the die, none overlapping"
}
