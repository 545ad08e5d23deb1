s/assign p1_clock_enable = p1_cs | p1_cs_last;/assign p1_clock_enable = p1_cs;/
