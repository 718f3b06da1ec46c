# Clock tree with a skew bound
# The router's tree builder spends skew on timing unless its own option bounds it. The caller gives the
# OpenROAD options in clock_tree_options and the bound in ns in clock_tree_max_skew.
clock_tree_synthesis {*}$clock_tree_options -max_skew $clock_tree_max_skew
