# ------------------------------------------------------------------------------
# alloc_free_below_bad.sed : fetch unit whose pick ignores a lower free
# ------------------------------------------------------------------------------

# Every grant moves the pick to the second lowest free slot. When a slot
# below the granted one goes free in the grant's cycle, the second lowest
# is the granted slot itself, so the next grant reuses its tag.
s/^\( *assign take_second = \).*;$/\1alloc_grant;/
