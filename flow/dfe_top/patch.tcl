set stage patch
set previous_stage fill
set_mode func
source flow/dfe_top/setup.tcl
source flow/dfe_top/reports.tcl
source flow/dfe_top/scan.tcl
source flow/eco.tcl
source flow/eco_patch.tcl
source flow/spares.tcl

# both modes at both corners behind the tree, as in the ECO stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set libraries {}
foreach {corner kit} {slow SS fast FF} {
    dict set libraries $corner [list {*}[corner_libraries $kit] $views/fakeram_256x64_$corner.lib $views/dfe_tile_$corner.lib]
}
read_shift_mode constraints/dfe_top_shift.sdc $libraries
set fillers {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}

# the release 1.0 top on its final extraction
read_spef $build_dir/$previous_stage/$top.spef
report_eco_figures "release 1.0" [eco_figures]
set base [cell_masters]

# the logic patch: old cells out, new ones in beside their fan-in and fan-out, the dead cone swept,
# new loads of ports joined by place and the new flops put into a scan chain; only the nets that
# changed are routed again
remove_fillers
global_route -start_incremental
source $build_dir/patch_logic/patch.tcl
set swept [patch_sweep]
patch_place
patch_join_ports {clk_dsp pclk} scan_en
patch_chain
set clock_buffers [patch_buffer_gate_clocks BUFx4f_ASAP7_75t_L]
patch_legalize [concat $clock_buffers [patch_isolate_loads 20 BUFx4_ASAP7_75t_L]]
set unrouted [patch_unroute]
global_route -end_incremental
detailed_route
puts [format "$stage: %d cells added, %d removed (%d swept), %d routed nets taken up" [llength $patch_new_cells] \
    [llength $patch_removed] $swept $unrouted]
foreach cell $patch_removed { puts "  removed [join $cell { }]" }
check_placement
check_supplies

# timing of the patched layout, repaired by sizing and buffering
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage/$top.spef
read_spef $build_dir/$stage/$top.spef
set patched [eco_figures]
report_eco_figures patched $patched
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/$stage/patched.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build_dir/$stage/patched.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/$stage/patched.rpt

# the release 1.0 cells stay where they are: the repair's new cells take free sites around them
if {[eco_violations $patched]} {
    set before [cell_masters]
    set locked [lock_cells [dict keys $base]]
    repair_routed_layout 10
    foreach inst $locked { $inst setPlacementStatus PLACED }
    puts "$stage: [rename_new_cells $before eco_] cells of the repair named eco_*"
}
set channel [open $build_dir/$stage/registers.txt w]
puts $channel [join [patch_reached_registers] \n]
close $channel

# spare groups over the top's logic: a feeder group under each column, and groups along the FIFO
# and collection, the reduction and integrators, the APB and configuration logic and the capture
set anchors [concat \
    [spare_anchors {g_column*} 4] \
    [spare_anchors {u_fifo.* u_collect.*} 6] \
    [spare_anchors {g_integrator* u_reduce.* u_broadcast.*} 5] \
    [spare_anchors {u_control.*} 4] \
    [spare_anchors {u_capture.*} 2]]
place_spare_groups $anchors L $fillers
report_cell_changes $base [cell_masters]
check_placement
check_supplies
check_flavours

# the database and DEF are written before extraction, which drops the router's patches
write_db $build_dir/$stage/$top.odb
write_def $build_dir/$stage/$top.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage/$top.spef
read_spef $build_dir/$stage/$top.spef
report_eco_figures "release 1.1" [eco_figures]
stage_reports $stage
