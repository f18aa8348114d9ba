set mode func
source flow/dfe_top_1ghz/handoff_sdc.tcl
