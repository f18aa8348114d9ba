set mode shift
source flow/dfe_top/handoff_sdc.tcl
