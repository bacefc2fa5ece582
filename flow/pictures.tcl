# Layout picture

set level $::env(LEVEL)
source flow/[dict get {polc_partition partition polc_top top} $level]/settings.tcl

# Read the views
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
if {$level eq "polc_top"} {
    read_lef $partition_dir/$partition_master.lef
}
read_def $::env(DEF)

# Draw every cell without the supply grid
# make pictures writes doc/images/polc_partition.png and doc/images/polc_top.png this way. The detailed view draws
# cells smaller than a pixel, which an 800 pixel picture of either level needs.
save_image -width 800 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Detailed view} true} \
    $::env(OUT)
puts "pictures: wrote $::env(OUT) from $::env(DEF)"
