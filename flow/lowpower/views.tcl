# The partitions are timed by their real views here, not by their budget views.
set ::partition_real_views 1
source flow/top/settings.tcl

# RELEASE 1.3 PARTITION
# Release 1.2's top with the lower-power partition in all eight placements. Its abstract is
# release 1.0's, and its timing views replace release 1.0's at every corner.
set partition_dir [file join [file dirname $build_dir] ${partition}_lowpower]
set partition_lef $partition_dir/views/$partition.lef
foreach {corner tag} {slow SS typical TT fast FF} {
  set ${corner}_libs [concat [kit_libraries $tag] [list $partition_dir/views/${partition}_$corner.lib]]
}

# Port drivers stay out of the views: chip integration drives the pins itself, and a
# driver on a clock port would count into every arc of the model.
set ::views_without_drivers 1
set ::clock_tree_built 1
# One corner a session, since a model written with several corners loaded takes the slow
# clock-to-output at every corner.
set corner $::env(VIEW_CORNER)
open_stage $build_dir/final.odb $corner

# VIEWS
write_views $corner
