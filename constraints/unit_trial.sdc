# a unit of the top synthesized alone for its cell count, at the clk_dsp period; its ports get
# half the period each way, as registered neighbours would give them
create_clock -name clk_dsp -period 1111 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_dsp]
set_clock_uncertainty -hold 8 [get_clocks clk_dsp]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk_dsp 555 [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay -clock clk_dsp 555 [all_outputs]
