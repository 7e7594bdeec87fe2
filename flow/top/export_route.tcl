source flow/top/settings.tcl
read_db $build_dir/route_global.odb
file mkdir $build_dir/picture
write_def $build_dir/picture/route_global.def
write_guides $build_dir/picture/route_global.guide
