# ------------------------------------------------------------------------------
# mut_92_fit_feed.sed : mutant 92, fit test fed outside the fit state
# ------------------------------------------------------------------------------

s/^\( *assign fit_feed = \)(collect_state == COLLECT_FIT) & ~fit_started;$/\11'b1 \& ~fit_started;/
