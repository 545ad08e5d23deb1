# ------------------------------------------------------------------------------
# gating_entry_final_bad.sed : entry 1 gate misses a slot's final word
# ------------------------------------------------------------------------------

s/\.enable      (push & (tail == 2'd1)),/.enable      (push \& (tail == 2'd1) \& ~beat_final),/
