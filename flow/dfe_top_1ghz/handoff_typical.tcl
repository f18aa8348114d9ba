set corner typical
source flow/dfe_top_1ghz/handoff.tcl
