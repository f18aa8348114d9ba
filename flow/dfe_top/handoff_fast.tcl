set corner fast
source flow/dfe_top/handoff.tcl
