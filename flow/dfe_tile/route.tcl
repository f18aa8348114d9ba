set stage route
set previous_stage clock
source flow/dfe_tile/setup.tcl
# metal density is left to the deck: no step of the router holds the LEF's density rules
check_run -allow DRT-9890 {placement power_grid routed route_violations clocked timed}

# the tree is in place: clocks are propagated and the budgets count from its mean arrival
set clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $sdc
unset_case_analysis [get_ports scan_en]

# routing
global_route
estimate_parasitics -global_routing
detailed_route

# fill, LVT and SLVT alike, since each flavour's cells sit on its own implant
set fillers {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_supplies

# the database and DEF are written before extraction, which drops the router's patches
save_stage $stage
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
timing_reports $stage $ring_path
