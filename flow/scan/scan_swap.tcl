# Scan flip-flop swap

# Run in a scope of its own, so that the flow's variables stay as they are
namespace eval scan {}
apply {{} {

    set block [ord::get_db_block]
    set db [ord::get_db]

    # Find the scan enable net
    set scan_enable_port [$block findBTerm scan_en]
    if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
        error "scan_swap: no scan_en port"
    }
    set scan_enable [$scan_enable_port getNet]

    # Collect the functional flip-flops
    # Synchronizer registers are named stage_1 and stage_2 inside instances named *_sync. They keep their
    # plain flip-flops and stay off the chains, so that no shift path ends on a first stage.
    set flops {}
    set synchronizers 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([1-4])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
            continue
        }
        if {[regexp {_sync[./]stage_[12]\M} [$inst getName]]} {
            incr synchronizers
            continue
        }
        lappend flops $inst SDFHx${drive}_ASAP7_75t_$vt
    }
    puts "scan_swap: [expr {[llength $flops] / 2}] flip-flops to swap, $synchronizers synchronizer stages kept"

    # Replace each flip-flop by its scan twin
    # The masters differ in their pins, so swapMaster refuses them. Each flop is rebuilt under its own name,
    # with its connections, group and placement.
    set area_before 0
    set area_after 0
    foreach {inst scan_name} $flops {
        set scan_master [$db findMaster $scan_name]
        if {$scan_master eq "NULL"} {
            error "scan_swap: no master $scan_name"
        }
        set name [$inst getName]
        set old_master [$inst getMaster]
        set group [$inst getGroup]
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set area_before [expr {$area_before + [$old_master getWidth] * [$old_master getHeight]}]
        set area_after [expr {$area_after + [$scan_master getWidth] * [$scan_master getHeight]}]

        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $scan_enable
        if {$group ne "NULL"} {
            $group addInst $scan_inst
        }
        if {$status ne "NONE"} {
            $scan_inst setOrient $orient
            $scan_inst setLocation {*}$location
            $scan_inst setPlacementStatus $status
        }
    }

    # Report the area added
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    puts [format "scan_swap: flip-flop area %.1f um2 before, %.1f um2 after, %.1f um2 added" \
        [expr {$area_before / $dbu2}] [expr {$area_after / $dbu2}] [expr {($area_after - $area_before) / $dbu2}]]

} ::scan}
