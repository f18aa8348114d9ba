set stage global_route
set previous_stage clock
source flow/dfe_top_r3_0/setup.tcl
source flow/dfe_top_r3_0/reports.tcl

# the tree is in place: clocks are propagated and the budgets count from its mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# global routing
global_route -congestion_report_file $build_dir/$stage/congestion.rpt
estimate_parasitics -global_routing

# setup and hold repair on the routes' wires; only the nets that it changes are routed again,
# and the hold cells get their slew limits mended last
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold_beside_ring 10
repair_design
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/$stage/congestion.rpt
estimate_parasitics -global_routing

# the hold cells and the nets routed again cost setup on the late FIFO paths, which a last setup
# repair on the new routes takes back
global_route -start_incremental
repair_timing -setup
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/$stage/congestion.rpt
estimate_parasitics -global_routing

write_db $build_dir/$stage/$top.odb
write_def $build_dir/$stage/$top.def
stage_reports $stage
