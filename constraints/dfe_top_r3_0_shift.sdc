# clocks
create_clock -name clk_dsp -period 10000 [get_ports clk_dsp]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk_dsp pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_dsp pclk}]

# mode
# scan shift: every scan flop takes its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macro has a typical view only, so it carries twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# tester
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]
set apb_outside [at_mean_arrival pclk]

# clk_dsp: chains 0 to 10 and the datapath ports
set dsp_inputs [get_ports {adc_data[*] adc_valid ldpc_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set dsp_outputs [get_ports {ldpc_data[*] ldpc_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$dsp_outside -max 5000 $dsp_inputs
set_input_delay {*}$dsp_outside -min 0 $dsp_inputs
set_output_delay {*}$dsp_outside -max 5000 $dsp_outputs
set_output_delay {*}$dsp_outside -min 0 $dsp_outputs

# pclk: chain 11 and APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[11]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq scan_out[11]}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# asynchronous resets
# each reset reaches two-flop synchronizers, so its delay only starts the path, only its wire is
# bounded (one functional clk_dsp period) and hold is not checked
set_input_delay {*}$dsp_outside 0 [get_ports rst_dsp_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_dsp_n presetn}]
set_false_path -hold -from [get_ports {rst_dsp_n presetn}]

# clock crossings
# the chains never cross between the clocks, and the functional crossings keep the bound of the functional mode
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_dsp]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks pclk]
