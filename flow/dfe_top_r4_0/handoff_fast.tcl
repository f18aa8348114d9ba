source flow/dfe_top_r3_0/handoff_fast.tcl
