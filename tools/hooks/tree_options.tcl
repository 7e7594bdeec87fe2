# Options of the layout tool's tree builder that OpenROAD lacks. Without a skew bound the
# builder spends skew on timing, and hold at the fast corner then misses by about 4 ps.
set tree_tool_options [list -max_skew $clock_max_skew]

# Slew aim at the registers, and a tree built without looking at the data paths, where a
# level's settings ask for them
if {[info exists clock_leaf_slew] && $clock_leaf_slew ne ""} {
  lappend tree_tool_options -max_slew $clock_leaf_slew
}
if {[info exists clock_tree_timing] && !$clock_tree_timing} {
  lappend tree_tool_options -no_timing
}
