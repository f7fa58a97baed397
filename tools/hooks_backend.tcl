# Options of the layout tool's own, beyond OpenROAD's, for the back-end stages

# The tree builder spends skew on data paths unless a limit bounds it.
set tool_options(clock_tree) [list -max_skew $cts(max_skew)]
