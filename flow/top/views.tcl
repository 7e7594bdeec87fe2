# The partitions are timed by their real views here, not by their budget views.
set ::partition_real_views 1
source flow/top/settings.tcl
# Port drivers stay out of the views: chip integration drives the pins itself, and a
# driver on a clock port would count into every arc of the model.
set ::views_without_drivers 1
set ::clock_tree_built 1
# One corner a session, since a model written with several corners loaded takes the slow
# clock-to-output at every corner. The partitions are timed by their own view of the
# same corner.
set corner $::env(VIEW_CORNER)
open_stage $build_dir/final.odb $corner

# VIEWS
# The abstract blocks every routing layer that the top uses over the whole outline, and
# keeps the supply pins on the upper straps for the bumps.
write_views $corner
