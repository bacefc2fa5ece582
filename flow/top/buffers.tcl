# Placed buffers

# Place one buffer on the nearest free sites of a row
# The buffer is fixed, so that the tree builder and the legalizer leave it where it is put. Rows are tried
# from the nearest, each from the column nearest the given point outwards.
proc place_buffer {name master_name x y input output} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set width [$master getWidth]
    set fixed {}
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] in {FIRM LOCKED}} {
            lappend fixed [$other getBBox]
        }
    }
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] < $width} {
            continue
        }
        set site [$row getSpacing]
        set column [expr {max([$box xMin], min([$box xMax] - $width, $x - $width / 2))}]
        set column [expr {[$box xMin] + (($column - [$box xMin]) / $site) * $site}]
        lappend candidates [list [expr {abs($column + $width / 2 - $x) + abs([$box yMin] - $y)}] $row $column]
    }

    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 49] {
        lassign $candidate distance row column
        set box [$row getBBox]
        set site [$row getSpacing]
        for {set step 0} {$step * $site <= [$box dx]} {incr step} {
            foreach left [list [expr {$column + $step * $site}] [expr {$column - $step * $site}]] {
                if {$left < [$box xMin] || $left + $width > [$box xMax]} {
                    continue
                }
                set clear 1
                foreach taken $fixed {
                    if {[$taken xMin] < $left + $width && $left < [$taken xMax]
                        && [$taken yMin] < [$box yMax] && [$box yMin] < [$taken yMax]} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    continue
                }
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient [$row getOrient]
                $inst setLocation $left [$box yMin]
                $inst setPlacementStatus FIRM
                [$inst findITerm A] connect $input
                [$inst findITerm Y] connect $output
                foreach iterm [$inst getITerms] {
                    switch [$iterm getSigType] {
                        POWER {$iterm connect [$block findNet VDD]}
                        GROUND {$iterm connect [$block findNet VSS]}
                    }
                }
                return $inst
            }
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    error "place_buffer: no free sites for $name near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
}

# Insert one fixed buffer in front of an instance's clock input
# Instances end in _buffer and their nets do not, since a netlist reader refuses a cell and a net of one name.
proc delay_clock_input {inst_name pin_name master_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm $pin_name]
    set input [$pin getNet]
    set stem [string map {\\[ _ \\] _ [ _ ] _} [regsub {_buffer$} $inst_name {}]]_delay
    set index 0
    while {[$block findNet ${stem}_$index] ne "NULL"} {
        incr index
    }
    set output [odb::dbNet_create $block ${stem}_$index]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $pin disconnect
    $pin connect $output
    $inst setDoNotTouch $touch
    lassign [$inst getLocation] x y
    set buffer [place_buffer ${stem}_${index}_buffer $master_name $x $y $input $output]
    $buffer setDoNotTouch 1
}
