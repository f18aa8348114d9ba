set corner slow
source flow/dfe_top/handoff.tcl
