source flow/top/settings.tcl

# READ
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $partition_lef]] {
  read_lef $lef
}
read_def $build_dir/final.def

# IMAGE
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $build_dir/routed.png]
