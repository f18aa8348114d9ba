set stage eco
set previous_stage route
set_mode func
source flow/dfe_top_r3_0/setup.tcl
source flow/dfe_top_r3_0/reports.tcl
source flow/eco.tcl

# both modes at both corners behind the tree; the functional mode times shift paths and the scan
# ports too, as in the other stages
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set libraries {}
foreach {corner kit} {slow SS fast FF} {
    dict set libraries $corner [list {*}[corner_libraries $kit] $views/fakeram_256x64_$corner.lib $views/dfe_tile_layout_$corner.lib]
}
read_shift_mode constraints/dfe_top_r3_0_shift.sdc $libraries

# the routed top on its final extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage/$top.spef
read_spef $build_dir/$stage/$top.spef
set routed [eco_figures]
report_eco_figures before $routed

# repair; the fill stage comes after
if {[eco_violations $routed]} {
    set cells [cell_masters]
    repair_routed_layout 10
    report_cell_changes $cells [cell_masters]
} else {
    puts "$stage: nothing to repair, the routed top is written unchanged"
}
check_placement
check_supplies
check_flavours

# the database and DEF are written before extraction, which drops the router's patches
write_db $build_dir/$stage/$top.odb
write_def $build_dir/$stage/$top.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage/$top.spef
read_spef $build_dir/$stage/$top.spef
report_eco_figures after [eco_figures]
stage_reports $stage
