# ------------------------------------------------------------------------------
# mut_104_run_finished.sed : mutant 104, entry 2 always counted as running
# ------------------------------------------------------------------------------

s/^\( *assign run_finished\[entry\] = \)running\[entry\]$/\1(running[entry] | (entry == 2))/
