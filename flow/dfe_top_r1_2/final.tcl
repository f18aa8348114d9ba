set stage final
set design_def $::env(BUILD_DIR)/final/dfe_top.def
set_mode func
source flow/dfe_top_r1_2/setup.tcl
source flow/dfe_top/reports.tcl
source flow/eco.tcl

# both modes at both corners behind the tree, as in release 1.1's patch stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set libraries {}
foreach {corner kit} {slow SS fast FF} {
    dict set libraries $corner [list {*}[corner_libraries $kit] $views/fakeram_256x64_$corner.lib $views/dfe_tile_$corner.lib]
}
read_shift_mode constraints/dfe_top_shift.sdc $libraries

check_placement
check_supplies
detailed_route -check_only -output_drc $build_dir/$stage/violations.rpt

# the database is written before extraction, which drops the router's patches
write_db $build_dir/$stage/$top.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage/$top.spef
read_spef $build_dir/$stage/$top.spef
report_eco_figures "release 1.2" [eco_figures]
stage_reports $stage

# the registers that the used spare cells reach through logic, for the frozen check's exceptions
set block [ord::get_db_block]
set channel [open $build_dir/eco/changes.txt]
set spares [lsort -unique [lmap line [split [read $channel] \n] { expr {[string match spare_* $line] ? [lindex $line 0] : [continue]} }]]
close $channel
set nets [lmap name $spares { [[$block findInst $name] findITerm Y] getNet }]
set seen {}
set registers {}
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
            dict set registers [$inst getName] 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}
set channel [open $build_dir/$stage/registers.txt w]
puts $channel [join [lsort [dict keys $registers]] \n]
close $channel
puts "$stage: [llength $spares] spare cells reach [dict size $registers] registers"
