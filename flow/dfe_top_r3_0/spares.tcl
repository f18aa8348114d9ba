set stage spares
set previous_stage fill
set_mode func
source flow/dfe_top_r3_0/setup.tcl
source flow/dfe_top_r3_0/reports.tcl
source flow/eco.tcl
source flow/eco_patch.tcl
source flow/spares.tcl

# A leaf that clocks a tile arrives earlier by the tile's own tree, so only the top's flops mark a
# leaf for the spare flops: one spare flop on a tile's leaf came 120 ps ahead of the flops around it.
proc clocks_flops {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
            && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]} {
            return 1
        }
    }
    return 0
}

# both modes at both corners behind the tree, as in the ECO stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set libraries {}
foreach {corner kit} {slow SS fast FF} {
    dict set libraries $corner [list {*}[corner_libraries $kit] $views/fakeram_256x64_$corner.lib $views/dfe_tile_layout_$corner.lib]
}
read_shift_mode constraints/dfe_top_r3_0_shift.sdc $libraries
set fillers {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}

# the filled top on its final extraction
read_spef $build_dir/$previous_stage/$top.spef
set base [cell_masters]
report_eco_figures filled [eco_figures]

# spare groups over the top's logic, as in release 1.1: a feeder group under each column, and
# groups along the FIFO and collection, the reduction and integrators, the APB and configuration
# logic and the capture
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

# the spares' wires on the extraction; repair only where they cost timing, with the other cells
# kept in place
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage/$top.spef
read_spef $build_dir/$stage/$top.spef
set spared [eco_figures]
report_eco_figures "with spares" $spared
if {[eco_violations $spared]} {
    set before [cell_masters]
    set locked [lock_cells [dict keys $before]]
    remove_fillers
    repair_routed_layout 10
    foreach inst $locked { $inst setPlacementStatus PLACED }
    filler_placement $fillers
    global_connect
    report_cell_changes $before [cell_masters]
    check_placement
    check_flavours
}

# the database and DEF are written before extraction, which drops the router's patches
write_db $build_dir/$stage/$top.odb
write_def $build_dir/$stage/$top.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage/$top.spef
read_spef $build_dir/$stage/$top.spef
report_eco_figures after [eco_figures]
stage_reports $stage
