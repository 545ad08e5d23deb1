# Mutant 32 of the sign-off draw: entry 4's dispatch pick ignores an older
# eligible entry 0.
s/assign chosen\[entry\] = eligible\[entry\] & ~|(eligible & older\[8\*entry +: 8\]);/assign chosen[entry] = eligible[entry] \& ~|(eligible \& older[8*entry +: 8] \& ((entry == 4) ? 8'hfe : 8'hff));/
