set stage global
set previous_stage floorplan
source flow/dfe_tile_1ghz/setup.tcl

# a first placement without timing, only to find where the flops sit
set density 0.64
global_placement -skip_io -density $density

# eight chains by place; scan_out leaves through a buffer of its own
set chained [stitch_scan_chains 8 scan_in scan_out BUFx2_ASAP7_75t_L]
puts "global: $chained scan flops in 8 chains"
global_connect

# a buffer behind every input, as sign-off asks, placed with the rest; outputs get theirs from
# the repairs, and a second one would cost the ring path its margin
buffer_ports -inputs

# the placement proper, timed, with the chains and input buffers in the netlist
global_placement -timing_driven -routability_driven -density $density

# checks for every landing
estimate_parasitics -placement
check_constraints $stage
check_supplies
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }
check_macros
timing_reports $stage $ring_path

save_stage $stage
