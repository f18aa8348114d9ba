source flow/common.tcl
source flow/dfe_top/libraries.tcl

set top dfe_top
set build_dir $::env(BUILD_DIR)
# the grade's tile with its spares
set views $build_dir/views
set sdc constraints/dfe_top_r3_0_func.sdc
set sram_lef $platform/lef/fakeram_256x64.lef

# corners: setup at the slow one, hold at both; the SRAM has its typical view at each
define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
    foreach lib [corner_libraries $kit] { read_liberty -corner $corner $lib }
    read_liberty -corner $corner $views/fakeram_256x64_$corner.lib
    read_liberty -corner $corner $views/dfe_tile_layout_$corner.lib
}

# design: the synthesized netlist for the floorplan, the last stage's database after it
if {$stage eq "floorplan"} {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $sram_lef
    read_lef $views/dfe_tile.lef
    read_verilog $build_dir/synth/$top.v
    link_design $top
} else {
    read_db $build_dir/$previous_stage/$top.odb
}

# constraints of the functional mode
# Shift paths are timed in the flow too, so that they get hold repair, and so are the scan ports,
# whose false paths would leave each chain's first link and the tiles' scan inputs untimed. The
# sign-off modes hold scan_en.
proc read_constraints {} {
    read_sdc $::sdc
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -from [get_ports {scan_in[*]}]
    unset_path_exceptions -to [get_ports {scan_out[*]}]

    # Both sign-off modes hold scan_en constant, so its paths at the functional period stand for no
    # check. Timed so, they drew hold cells onto the scan enable tree and then missed setup at a
    # clock gate. The tree is held to the shift period instead, and to no hold.
    set_max_delay 10000 -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}
read_constraints

# wires and cells
# hold cells are freed at the top, where the SRAM pins and the short tile-to-tile paths need them
source $platform/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set signal_layers M2-M7
set clock_layers M4-M7
if {$stage ne "floorplan"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# power
# the top's own cells are priced by the power of random samples, as in the workload, from the
# stitched chains on
source tools/power.tcl
spend_no_power_on_noise
if {$stage ni {floorplan place}} {
    price_workload_power 1
}
