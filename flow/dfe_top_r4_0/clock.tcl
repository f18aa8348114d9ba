source flow/dfe_top_r3_0/clock.tcl
