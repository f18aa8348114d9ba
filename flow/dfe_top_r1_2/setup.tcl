source flow/common.tcl
source flow/dfe_top/libraries.tcl

set top dfe_top
set build_dir $::env(BUILD_DIR)
set base_dir [file join [file dirname $build_dir] dfe_top]
set views $base_dir/views
set sdc constraints/dfe_top_func.sdc
set sram_lef $platform/lef/fakeram_256x64.lef

# corners: setup at the slow one, hold at both; the SRAM has its typical view at each
define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
    foreach lib [corner_libraries $kit] { read_liberty -corner $corner $lib }
    read_liberty -corner $corner $views/fakeram_256x64_$corner.lib
    read_liberty -corner $corner $views/dfe_tile_$corner.lib
}

# design: release 1.1's patched top, or a DEF of this release's stages
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_lef $views/dfe_tile.lef
read_def $design_def

# constraints of the functional mode, as in release 1.1's stages
proc read_constraints {} {
    read_sdc $::sdc
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -from [get_ports {scan_in[*]}]
    unset_path_exceptions -to [get_ports {scan_out[*]}]
}

source $platform/setRC.tcl
set signal_layers M2-M7
set clock_layers M4-M7
set_routing_layers -signal $signal_layers -clock $clock_layers
