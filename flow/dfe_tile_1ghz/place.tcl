set stage place
set previous_stage global
source flow/dfe_tile_1ghz/setup.tcl

# electrical repair; scan_en gets its buffer tree here
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design
detailed_placement

# setup repair on the legal placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# reports
estimate_parasitics -placement
check_constraints $stage
check_supplies
check_flavours
foreach net {VDD VSS} { check_power_grid -net $net }
timing_reports $stage $ring_path
report_placement_problems $build_dir/$stage

save_stage $stage
