s/assign p0_clock_enable = p0_cs | p0_cs_last;/assign p0_clock_enable = p0_cs | 1'b1;/
