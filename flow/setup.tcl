# Kit and libraries

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Read the technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Read each corner's cells, three thresholds
# A stage may list its corners before sourcing this file. Without a list it reads the slow corner alone.
# The kit's macros have one view, which serves every corner.
if {![info exists corners]} {
    set corners {SS}
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
set lib_dir $platform/lib/NLDM
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
        read_liberty {*}$corner_option [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty {*}$corner_option [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
    }
    foreach macro $macro_masters {
        read_liberty {*}$corner_option $lib_dir/$macro.lib
    }
}

# Read the level's macros
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

# Find a macro by its instance path
# Synthesis may join the hierarchy with dots or slashes, so either separator matches.
proc find_macro {path} {
    set pattern "(^|\[./\])[join [split $path .] {[./]}]$"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp -- $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro at $path, found [llength $found]"
    }
    return [lindex $found 0]
}
