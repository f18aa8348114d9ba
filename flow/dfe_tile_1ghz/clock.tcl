set stage clock
set previous_stage place
# reports and setup go by SS, hold repair by both corners
set corners {SS FF}
source flow/dfe_tile_1ghz/setup.tcl

# clock tree on M4 to M6
# The kit's estimate for clock wires (51 ohm/um) is far above M5's; the tree is timed on M5. Skew
# inside the tile is held to 30 ps of the 100 ps that the tiles and the top share.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
build_clock_tree 30
set_propagated_clock [all_clocks]

# port budgets now count from the tree's mean arrival
set clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]

# setup and hold repair behind the tree, hold at both corners and in shift paths too
estimate_parasitics -placement
restate_ring_port_delays
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/$stage/skew.rpt
report_clock_latency -digits 1 >> $build_dir/$stage/skew.rpt
check_constraints $stage
check_supplies
check_flavours
foreach net {VDD VSS} { check_power_grid -net $net }
timing_reports $stage $ring_path
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build_dir/$stage/timing.rpt
puts "$stage: hold wns [format %.1f [sta::worst_slack -min]] ps"

save_stage $stage
