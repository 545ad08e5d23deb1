# ------------------------------------------------------------------------------
# miter.ys : gold and gate modules to a sequential miter in AIGER
# ------------------------------------------------------------------------------

# Expects the modules gold and gate in the design, and writes miter.aig to
# the working folder.

hierarchy -check
proc
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean

# start state and reset
shared_init in_rst_n
async2sync

# Variable part-selects leave x bits for index values that the index
# expression cannot take. Each becomes a free input, separate in each half,
# which can only weaken the proof.
setundef -anyseq
setundef -zero -init
opt -full
techmap
opt -fast
setundef -anyseq

# to AIGER
delete -output
chformal -assume -early
formalff -clk2ff
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -map miter.aim miter.aig
