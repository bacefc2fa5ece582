# Views of the spared partition

source flow/partition/settings.tcl
set view $::env(VIEW)
if {$view ne "abstract"} {
    set corners [list $view]
}
source flow/setup.tcl
source flow/checks.tcl
set spares_dir $::env(SPARES_DIR)
file mkdir $spares_dir/views
puts "views: $view of $spares_dir/6_final.odb"
read_db $spares_dir/6_final.odb

# Write the abstract
# Every layer that the partition uses is blocked over the die, as in the released abstract.
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $spares_dir/views/$design.lef
    puts "views: wrote $spares_dir/views/$design.lef"
    exit
}

# Copy the constraints without the driving cell
# The model would otherwise count the slow driver of the clock port into every arc, which hides hold at the top.
set channel [open $sdc_file]
set lines [split [read $channel] "\n"]
close $channel
set view_sdc $spares_dir/views/$design.views.sdc
set channel [open $view_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $channel

# Time the spared design on its own parasitics, one corner a session
set clock_tree_built 1
read_constraints $view_sdc
read_spef $spares_dir/6_final.spef
report_worst_slack -max
report_worst_slack -min
set lib $spares_dir/views/${design}_$view.lib
write_timing_model -library_name ${design}_$view $lib
puts "views: wrote $lib"
