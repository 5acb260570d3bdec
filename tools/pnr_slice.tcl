# Slice options of the router's own

# The tree builder spends skew on timing unless a limit bounds it.
set tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]
