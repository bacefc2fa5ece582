# Partition timing view

source flow/partition/settings.tcl
set corners [list $::env(CORNER)]
source flow/setup.tcl
source flow/checks.tcl
file mkdir $build_dir/views

# Copy the constraints without the driving cell
# The model would otherwise count the slow driver of the clock port into every arc, which hides hold at the top.
set channel [open $sdc_file]
set lines [split [read $channel] "\n"]
close $channel
set view_sdc $build_dir/views/$design.views.sdc
set channel [open $view_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $channel

# Read the final design and its parasitics
puts "views: $corners corner from $build_dir/6_final.odb"
read_db $build_dir/6_final.odb
set clock_tree_built 1
read_constraints $view_sdc
read_spef $build_dir/6_final.spef
report_worst_slack -max
report_worst_slack -min

# Write the model
set view $build_dir/views/${design}_$corners.lib
write_timing_model -library_name ${design}_$corners $view
puts "views: wrote $view"
