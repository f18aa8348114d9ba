set stage fill
set previous_stage eco
source flow/dfe_top_r3_0/setup.tcl
source flow/dfe_top_r3_0/reports.tcl

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# fill, LVT and SLVT alike, since each flavour's cells sit on their own implant
set fillers {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_supplies
check_placement

# the router's checker on the filled rows, whose decap cells hold M1 shapes beside the wires
detailed_route -check_only -output_drc $build_dir/$stage/violations.rpt

write_db $build_dir/$stage/$top.odb
write_def $build_dir/$stage/$top.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage/$top.spef
read_spef $build_dir/$stage/$top.spef
stage_reports $stage
