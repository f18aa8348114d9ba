set corner fast
source flow/dfe_top_1ghz/handoff.tcl
