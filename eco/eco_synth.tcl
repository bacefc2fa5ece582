# Patched top's reference netlist: the released synthesized netlist with the ECO's edits

source flow/top/settings.tcl
source flow/setup.tcl

set out_dir $::env(ECO_REFERENCE_DIR)
set edits $out_dir/eco_edits.tcl

# Read the released synthesized netlist
read_lef $partition_lef
read_liberty [dict get $partition_libs SS]
puts "eco_reference: reading $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Apply the same edits as on the layouts, with no placement
# A register takes the first net of its clock, since the synthesized netlist has one net for each clock.
set clock_domains [dict create]
proc eco_clock_domain {domain leaves} {
    dict set ::clock_domains $domain $leaves
}

proc eco_launch_leaves {leaves} {
}

proc eco_clock {name domain launch} {
    [[$::block findInst $name] findITerm CLK] connect [$::block findNet [lindex [dict get $::clock_domains $domain] 0]]
}

proc eco_cell {master name x y} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL" || [odb::dbInst_create $::block $cell $name] eq "NULL"} {
        error "eco_reference: can't create $name of $master"
    }
}

proc eco_connect {name pin net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
    }
    [[$::block findInst $name] findITerm $pin] connect $net
}

proc eco_disconnect {name pin} {
    [[$::block findInst $name] findITerm $pin] disconnect
}

puts "eco_reference: applying $edits"
source $edits
write_verilog $out_dir/synth.v
puts "eco_reference: wrote $out_dir/synth.v"
