set stage route
set previous_stage clock
source flow/dfe_tile_1ghz/setup.tcl

# the tree is in place: clocks are propagated and the budgets count from its mean arrival
set clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $sdc
restate_ring_port_delays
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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage/$top.spef
read_spef $build_dir/$stage/$top.spef
restate_ring_port_delays
timing_reports $stage $ring_path
