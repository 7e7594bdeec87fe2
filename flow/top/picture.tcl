source flow/top/settings.tcl

# READ
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $partition_lef]] {
  read_lef $lef
}
read_def $build_dir/repair.def

# IMAGE
# At 600 pixels a row is under one pixel, so the top's cells are shown by their
# placement density on a 2 um grid.
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} [file normalize $build_dir/placed.png]
