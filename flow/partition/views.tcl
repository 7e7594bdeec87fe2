source flow/partition/settings.tcl
# Port drivers stay out of the views: the top drives the partition pins itself, and a
# driver on the clock port would count into every arc of the model.
set ::views_without_drivers 1
set ::clock_tree_built 1
# One corner a session, since a model written with several corners loaded takes the slow
# clock-to-output at every corner.
set corner $::env(VIEW_CORNER)
open_stage $build_dir/final.odb $corner

# VIEWS
# The abstract blocks M1 to M6 over the whole outline, so the top routes over the
# partitions on M7 alone.
write_views $corner
