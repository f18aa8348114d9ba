set mode func
source flow/dfe_top/handoff_sdc.tcl
