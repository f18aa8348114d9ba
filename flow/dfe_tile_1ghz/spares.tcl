set stage spares
set previous_stage eco
set corners {SS FF}
set_mode func
source flow/dfe_tile_1ghz/setup.tcl
source flow/eco.tcl
source flow/spares.tcl

# both modes at SS and FF behind the tree, as in the ECO stage
set clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
read_shift_mode constraints/dfe_tile_shift.sdc [dict create SS [liberty_files SS] FF [liberty_files FF]]

# the release 1.0 tile on its final extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_spef $build_dir/$previous_stage/$top.spef
restate_ring_port_delays
report_eco_figures before [eco_figures]

# spare groups on a grid of five columns by three rows over the core, in LVT like the logic
set fillers {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
set core [[ord::get_db_block] getCoreArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set cells [cell_masters]
place_spare_groups [spare_grid [expr {double([$core xMin]) / $units}] [expr {double([$core yMin]) / $units}] \
    [expr {double([$core xMax]) / $units}] [expr {double([$core yMax]) / $units}] 5 3] L $fillers
report_cell_changes $cells [cell_masters]
check_placement
check_supplies
check_flavours

# the spares' wires on the extraction; repair only where they cost timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage/$top.spef
read_spef $build_dir/$stage/$top.spef
restate_ring_port_delays
set routed [eco_figures]
report_eco_figures "with spares" $routed
if {[eco_violations $routed]} {
    set cells [cell_masters]
    remove_fillers
    repair_routed_layout 5
    filler_placement $fillers
    global_connect
    report_cell_changes $cells [cell_masters]
    check_placement
    check_flavours
}

# the database and DEF are written before extraction, which drops the router's patches
save_stage $stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage/$top.spef
read_spef $build_dir/$stage/$top.spef
restate_ring_port_delays
report_eco_figures after [eco_figures]
check_constraints $stage
foreach net {VDD VSS} { check_power_grid -net $net }
timing_reports $stage $ring_path
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build_dir/$stage/timing.rpt
