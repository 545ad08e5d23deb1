# ------------------------------------------------------------------------------
# alloc_pick_bad.sed : fetch unit whose pick keeps the granted slot
# ------------------------------------------------------------------------------

# The pick register never moves past the slot that the grant takes, so a
# grant in the next cycle reuses that slot and its tag.
s/^\( *assign take_second = \).*;$/\11'b0;/
