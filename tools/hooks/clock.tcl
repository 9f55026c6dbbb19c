# Leaf trees of a level whose clock script balances its own taps

# The tree builder may make a tree that it builds first end later, so that
# paths into a tree that it builds afterwards need fewer hold cells, and it
# sizes the leaves' clusters by the data paths' timing. Both put about 90
# more buffers below the top's clock gates in one placement of the mended
# RTL (leaves of 13 registers where the geometry allows 22), where the
# script's tap balance and the hold and setup repairs after the tree
# already do that work. The trees are therefore built by their sinks'
# places alone.
proc build_leaf_trees {args} {
    clock_tree_synthesis {*}$args -no_tree_balance -no_timing
}
