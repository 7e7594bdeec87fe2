source flow/partition/settings.tcl

# READ
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/final.def

# IMAGE
save_image -width 600 [file normalize $build_dir/routed.png]
