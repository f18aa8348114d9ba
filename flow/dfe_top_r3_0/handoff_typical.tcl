set corner typical
source flow/dfe_top_r3_0/handoff.tcl
