# Clock tree settings of the column

# Build every row tree as early as it can be
# By default the tree builder delays a tree whose registers take paths from a later one,
# to spare hold buffers. It delayed the middle row's tree by two levels, some 75 ps, past
# the insertion delay that the column may have. Hold repair after the tree mends those
# paths instead.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -no_tree_balance]
