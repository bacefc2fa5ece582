# Clock group balancing

# Find the tap or clock gate above a register
proc clock_group {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [lsearch -inline -not [lmap each [$net getITerms] {expr {[$each isOutputSignal] ? $each : ""}}] {}]
        set inst [$driver getInst]
        if {[string match clock_tap_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Collect the groups
# A group is the registers below one tap or one clock gate, with the input pin that delay buffers go in front of.
proc clock_groups {} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[string match ICG* [$master getName]]} {
            dict set groups [$inst getName] [list [$inst getName]/CLK {}]
        } elseif {[string match clock_tap_* [$inst getName]]} {
            dict set groups [$inst getName] [list [$inst getName]/A {}]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match DFF* [$master getName]] && ![string match SDF* [$master getName]]} {
            continue
        }
        set group [[clock_group [$inst findITerm CLK]] getName]
        dict set groups $group [list [lindex [dict get $groups $group] 0] [concat [lindex [dict get $groups $group] 1] [$inst getName]/CLK]]
    }
    return $groups
}

# Mean late clock arrival of each group
proc group_arrivals {groups} {
    set arrivals {}
    dict for {group entry} $groups {
        set pins [lindex $entry 1]
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
        }
        dict set arrivals $group [expr {$sum / [llength $pins]}]
    }
    return $arrivals
}

# Put delay buffers in front of a group
proc delay_group {groups group count} {
    set input [lindex [dict get $groups $group] 0]
    lassign [[[ord::get_db_block] findInst $group] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $::delay_buffer -load_pins [list $input] \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name clock_delay -net_name clock_delay_net
    }
}

# Bring every group close to the latest one
# The target lies the allowance below the latest group. Each earlier group first gets as many delay buffers in
# front as its lead takes. With estimates, later rounds add one where a group is still early by more than half
# a buffer.
proc balance_clock_groups {stage rounds allowance} {
    set groups [clock_groups]
    if {$rounds > 0} {
        estimate_parasitics -placement
    }
    set arrivals [group_arrivals $groups]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set target [expr {$latest - $allowance}]
    puts [format "%s: %d clock groups from %.1f to %.1f ps, target %.1f ps" $stage [dict size $groups] \
        [tcl::mathfunc::min {*}[dict values $arrivals]] $latest $target]
    for {set round 0} {$round <= $rounds} {incr round} {
        set added 0
        dict for {group arrival} $arrivals {
            set lead [expr {$target - $arrival}]
            set count [expr {$lead <= 0 ? 0 : $round == 0 ? round($lead / $::delay_buffer_ps) : $lead > $::delay_buffer_ps / 2}]
            delay_group $groups $group $count
            incr added $count
        }
        if {$rounds == 0} {
            puts "$stage: $added delay buffers added"
            break
        }
        estimate_parasitics -placement
        set arrivals [group_arrivals $groups]
        puts [format "%s: balance round %d, %d delay buffers added, groups from %.1f to %.1f ps against %.1f ps" $stage \
            $round $added [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $target]
        if {$added == 0} {
            break
        }
    }
}
