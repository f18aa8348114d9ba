set stage place
set previous_stage floorplan
source flow/dfe_top/setup.tcl
source flow/dfe_top/reports.tcl

# ports
buffer_ports

# global placement
global_placement -timing_driven -density 0.60
estimate_parasitics -placement

# electrical repair
repair_design
detailed_placement
check_placement

# setup repair on ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

write_db $build_dir/place.odb
write_def $build_dir/place.def
estimate_parasitics -placement
stage_reports place
