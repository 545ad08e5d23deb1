# ------------------------------------------------------------------------------
# gating_miter.ys : gated-clock gold and gate modules to a miter in AIGER
# ------------------------------------------------------------------------------

# Expects the flat modules gold and gate in the design, and writes miter.aig
# to the working folder. Cut points go between the labels miter and model.

miter:
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean

# clock, reset and start state
model:
gated_init in_clk in_rst_n

# A variable select outside its vector reads as zero in both halves. As an
# undefined bit it would become a free input in each half, and the halves
# would then differ wherever the index can leave the vector (the slot index
# of slot_complete in the scheduler).
chtype -map $shiftx $shift

# other undefined bits, as in miter.ys
setundef -anyseq
setundef -zero -init
opt -full
techmap
opt -fast
setundef -anyseq

# to AIGER
delete -output
chformal -assume -early
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -map miter.aim miter.aig
