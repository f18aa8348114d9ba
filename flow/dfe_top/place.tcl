set stage place
set previous_stage floorplan
source flow/dfe_top/setup.tcl
source flow/dfe_top/reports.tcl

# ports
# a plain buffer at each port: the hold cells freed in setup are the smallest buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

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

write_db $build_dir/place/$top.odb
write_def $build_dir/place/$top.def
estimate_parasitics -placement
stage_reports place
