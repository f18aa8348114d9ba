set stage route
set previous_stage global_route
source flow/dfe_top_r3_0/setup.tcl
source flow/dfe_top_r3_0/reports.tcl

# the tree is in place: clocks are propagated and the budgets count from its mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# detailed routing on the global routes
detailed_route -output_drc $build_dir/$stage/violations.rpt
check_placement

# the database and DEF are written before extraction, which drops the router's patches
write_db $build_dir/$stage/$top.odb
write_def $build_dir/$stage/$top.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage/$top.spef
read_spef $build_dir/$stage/$top.spef
stage_reports $stage
