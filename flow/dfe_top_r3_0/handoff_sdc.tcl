# release 3.0's constraints of one mode as the timer holds them on its final top, with the port
# budgets' reference pins resolved, so that the hand-off SDC reads without the project's own procedures
source flow/common.tcl
source flow/dfe_top/libraries.tcl

set build_dir $::env(BUILD_DIR)
set layout $::env(HANDOFF30_LAYOUT)
set views $build_dir/views
set handoff $build_dir/handoff

foreach lib [corner_libraries SS] { read_liberty $lib }
read_liberty $views/fakeram_256x64_slow.lib
read_liberty $views/dfe_tile_slow.lib
read_db $layout/dfe_top.odb
read_spef $layout/dfe_top.spef
set ::clock_tree_built 1
read_sdc constraints/dfe_top_r3_0_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 1 $handoff/dfe_top_$mode.sdc
puts "handoff_$mode: constraints written with their reference pins resolved"
