# ------------------------------------------------------------------------------
# step_bad.sed : step totals with one STEP tile too many
# ------------------------------------------------------------------------------

# The seventh total is CNT_UNCHECKED_STEP, which the step case leaves at 3.
7s/^0003$/0004/
