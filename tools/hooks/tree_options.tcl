# Options of the layout tool's tree builder that OpenROAD lacks. Without a skew bound the
# builder spends skew on timing, and hold at the fast corner then misses by about 4 ps.
set tree_tool_options [list -max_skew $clock_max_skew]
