# Leaf trees of a level whose clock script balances its own taps

# The tree builder may make a tree that it builds first end later, so that
# paths into a tree that it builds afterwards need fewer hold cells. At
# the top that put up to 0.56 ns of delay below the clock gates, about 100
# buffers, where the script's tap balance and the hold repair already do
# that work. The trees are therefore built without such waits.
proc build_leaf_trees {args} {
    clock_tree_synthesis {*}$args -no_tree_balance
}
