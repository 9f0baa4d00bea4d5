/\\u_input\.g_colour\[0\]\.g_entry\[25\]\.entry\[3\]\$_DFF_PP1_ /,/;$/ s/\.SCD([^)]*)/.SCD(1'b0)/
