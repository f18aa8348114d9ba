# clocks
create_clock -name clk_dsp -period 1000 [get_ports clk_dsp]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk_dsp pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_dsp pclk}]

# mode
# functional mode holds scan shift off, so the scan muxes pass functional data only
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macro has a typical view only, so it carries twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# neighbouring blocks
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]
set apb_outside [at_mean_arrival pclk]

# clk_dsp: ADC samples from the abutting AFE
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$dsp_outside -max 445 $adc_inputs
set_input_delay {*}$dsp_outside -min 0 $adc_inputs

# clk_dsp: decisions to the LDPC decoder
set ldpc_outputs [get_ports {ldpc_data[*] ldpc_valid}]
set_output_delay {*}$dsp_outside -max 500 $ldpc_outputs
set_output_delay {*}$dsp_outside -min 0 $ldpc_outputs
set_input_delay {*}$dsp_outside -max 500 [get_ports ldpc_ready]
set_input_delay {*}$dsp_outside -min 0 [get_ports ldpc_ready]

# pclk: APB and its interrupt
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan ports
# scan_en is held at 0 in this mode, so no scan flop takes its scan input and no scan output is
# read; the delays only start and end the paths, whose budgets belong to the shift mode
set dsp_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set dsp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$dsp_outside 0 $dsp_scan_inputs
set_output_delay {*}$dsp_outside 0 $dsp_scan_outputs
set_input_delay {*}$apb_outside 0 [get_ports scan_in[11]]
set_output_delay {*}$apb_outside 0 [get_ports scan_out[11]]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# scan_en is constant here; the layout flow frees it to repair the shift paths, and a delay of 0
# leaves the period to its buffer tree, whose paths into the pclk chain fall under the crossing bound
set_input_delay {*}$dsp_outside 0 [get_ports scan_en]

# asynchronous resets
# each reset reaches two-flop synchronizers, so its delay only starts the path, only its wire is
# bounded (one clk_dsp period) and hold is not checked
set_input_delay {*}$dsp_outside 0 [get_ports rst_dsp_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_dsp_n presetn}]
set_false_path -hold -from [get_ports {rst_dsp_n presetn}]

# clock crossings
# every crossing between pclk and clk_dsp is a request and acknowledge through two-flop synchronizers, with its data held stable while the request is high
# one period of the faster clock keeps the data ahead of the synchronized request, and hold has no meaning between unrelated edges
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_dsp]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks pclk]

# speculation ring
# The ring budget at 1.0 GHz bounds the top's share from the ring register's clock pin: 131 ps to
# tile 0's carry_in, 515 ps to tile 4's and 943 ps back to the register's input. A bound that ends
# at a tile's carry_in also counts the tile's setup at that pin, so the first two include 45 ps for
# it. A bound to the net's driver instead would end every path there and cut the ring.
set ring_register [get_cells {u_ring.ring$*}]
set_max_delay 131 -ignore_clock_latency -from $ring_register -to [get_pins u_tile0/carry_in]
set_max_delay 515 -ignore_clock_latency -from $ring_register -to [get_pins u_tile4/carry_in]
set_max_delay 943 -ignore_clock_latency -from $ring_register -through [get_pins u_tile7/carry_out] -to $ring_register
