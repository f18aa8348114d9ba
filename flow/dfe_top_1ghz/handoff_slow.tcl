set corner slow
source flow/dfe_top_1ghz/handoff.tcl
