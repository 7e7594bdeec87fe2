source flow/partition/settings.tcl

# READ
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/repair.def

# IMAGES
# Cells and pins alone, then with the power grid.
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $build_dir/placed.png]
save_image -width 900 [file normalize $build_dir/placed_grid.png]
