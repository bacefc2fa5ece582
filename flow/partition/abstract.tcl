# Partition abstract

source flow/partition/settings.tcl
source flow/setup.tcl

# Read the final design
read_db $build_dir/6_final.odb
file mkdir $build_dir/views

# Write the abstract
# Every layer that the partition uses is blocked over the die, so the top routes over it only on M6 and M7.
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
puts "views: wrote $build_dir/views/$design.lef"
