set stage clock
set previous_stage place
source flow/dfe_top_r3_0/setup.tcl
source flow/dfe_top_r3_0/reports.tcl

# clock tree
# the platform's clock wire values are far above those of the M4 to M7 that the tree uses
set_wire_rc -clock -layer M5
build_clock_tree 30
set_propagated_clock [all_clocks]

# the ring register's branch
# Its clock gate drives the ring register alone and reached it ahead of tile 0's carry flops by
# 44.9 ps at SS with OCV, over the ring budget's 40 ps skew term. One buffer between the gate and
# the register's clock pin delays the register by a stage.
set ring_clock_pin [get_pins {u_ring.ring$*/CLK}]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $ring_clock_pin -buffer_name ring_clock -net_name ring_clock
set ring_clock_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $ring_clock_pin] -filter "direction == output"]]
if {[get_property $ring_clock_buffer ref_name] ne "BUFx2_ASAP7_75t_L"} {
    error "the ring register's clock is not driven by its own buffer"
}
set_dont_touch $ring_clock_buffer

# port budgets move to the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# timing repair; the setup repair's new buffers get their slew and load limits mended before hold
estimate_parasitics -placement
repair_timing -setup
repair_design
repair_hold_beside_ring 10
detailed_placement
check_placement

write_db $build_dir/clock/$top.odb
write_def $build_dir/clock/$top.def
estimate_parasitics -placement
stage_reports clock
