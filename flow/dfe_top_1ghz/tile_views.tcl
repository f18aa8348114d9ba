source flow/common.tcl
source flow/dfe_top/libraries.tcl

set build_dir $::env(BUILD_DIR)
set views $build_dir/$view_folder
set tile_build [file dirname $build_dir]/dfe_tile_1ghz
file mkdir $views

# one corner a session: with several loaded, every view would get the slow clock-to-output
foreach lib [corner_libraries [dict get {slow SS typical TT fast FF} $corner]] { read_liberty $lib }

# the routed tile with its extracted wires
# the constraints are the tile's own, without set_driving_cell, whose cell the timing model would
# count into every arc, and without derates, which the top applies to the model
read_db $tile_build/$tile_stage/dfe_tile.odb
read_sdc $views/dfe_tile_views.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/${view_folder}_$corner/dfe_tile.spef
read_spef $build_dir/${view_folder}_$corner/dfe_tile.spef

# views
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/dfe_tile.lef
}
write_timing_model -library_name dfe_tile_$corner $views/dfe_tile_$corner.lib
set die [[ord::get_db_block] getDieArea]
puts [format "${view_folder}_%s: from the routed tile, %.3f x %.3f um" $corner [expr {[$die dx] / 1e3}] [expr {[$die dy] / 1e3}]]
