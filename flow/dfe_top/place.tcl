set stage place
set previous_stage floorplan
source flow/dfe_top/setup.tcl
source flow/dfe_top/reports.tcl
source flow/dfe_top/scan.tcl
set density 0.60

# a first placement without timing, only to find where the flops sit
global_placement -skip_io -density $density

# chains 8 to 10 on clk_dsp and 11 on pclk; chains 0 to 7 run through the tiles as the RTL joins them
set chained [stitch_top_chains {clk_dsp {8 9 10} pclk {11}} BUFx2_ASAP7_75t_L]
remove_unloaded_cells
global_connect
puts "place: $chained scan flops in 4 chains"

# ports
# a plain buffer at each port: the hold cells freed in setup are the smallest buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# global placement
global_placement -timing_driven -density $density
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
