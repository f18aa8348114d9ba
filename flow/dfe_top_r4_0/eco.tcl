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

# input hold margin
# Sign-off's own extraction puts the clock of the gated input bank some 8 ps later at FF than this
# timer does, and failed hold from adc_data[60] by 1.2 ps on the release's first layout, where this
# timer's worst hold of any path was +7.1 ps. The repair takes the inputs' minimum delay 10 ps lower,
# so that they keep that much in hand, and the delay is put back after.
set dsp_inputs [get_ports {adc_data[*] adc_valid ldpc_ready}]
set_input_delay {*}[at_mean_arrival clk_dsp] -min -10 $dsp_inputs
set margined [eco_figures]
report_eco_figures "with the input margin" $margined

# repair; the fill stage comes after
if {[eco_violations $margined]} {
    set cells [cell_masters]
    repair_routed_layout 10
    report_cell_changes $cells [cell_masters]
} else {
    puts "$stage: nothing to repair, the routed top is written unchanged"
}
set_input_delay {*}[at_mean_arrival clk_dsp] -min 0 $dsp_inputs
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
