# ------------------------------------------------------------------------------
# mut_92_write_bad.sed : corner cache written outside the fit state
# ------------------------------------------------------------------------------

# The same stuck-at-1 as mutant 92, one line further down. The cache write
# port then fires in the idle state, which the corner memory pins show at
# once, so the mutant proof must end in a counterexample.
s/^\( *assign write_enable = \)(collect_state == COLLECT_FIT)$/\11'b1/
