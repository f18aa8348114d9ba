source flow/common.tcl

set top dfe_tile
set build_dir $::env(BUILD_DIR)
set sdc constraints/dfe_tile_1ghz_func.sdc
set ring_path {carry_in carry_out}

# design: the synthesized netlist for the floorplan, the last stage's database after it
if {![info exists corners]} { set corners SS }
read_cells $corners
if {$stage eq "floorplan"} {
    read_verilog $build_dir/synth/$top.v
    link_design $top
} else {
    read_db $build_dir/$previous_stage/$top.odb
}

# constraints of the functional mode
read_sdc $sdc

# shift paths are timed in the flow too, so that they get hold repair; the sign-off modes hold scan_en
unset_case_analysis [get_ports scan_en]

# sign-off wants a buffer at every port that switches, and repairs are to keep them
preserve_port_buffers

# wires and cells; timing and repair aim at sign-off's reading of the extracted layout
source $platform/setRC.tcl
match_sign_off_timing
set_dont_use $dont_use_cells
if {$stage ne "floorplan"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
