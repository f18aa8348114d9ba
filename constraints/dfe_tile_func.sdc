# clk_dsp
create_clock -name clk_dsp -period 1111 [get_ports clk_dsp]
set_clock_uncertainty -setup 27 [get_clocks clk_dsp]
set_clock_uncertainty -hold 8 [get_clocks clk_dsp]

# functional mode: scan enable held low
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# neighbours in the top: its buffers drive every input, clock included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_dsp]

# speculation ring
# carry_in arrives latest at tile 7: the ring register's 73 ps clock-to-output, seven tiles of 85 ps,
# six channel crossings of 10 ps and the east turn of 40 ps, with the 5% derate on the top's share.
# carry_out then leaves 85 ps for the tile, pin to pin, in the 1111 ps period less 27 ps of uncertainty.
set_input_delay {*}$outside -max 780 [get_ports carry_in]
set_input_delay {*}$outside -min 0 [get_ports carry_in]
set_output_delay {*}$outside -max 219 [get_ports carry_out]
set_output_delay {*}$outside -min 0 [get_ports carry_out]
# In tile 0 the ring starts at the carry flops in place of the ring register, so the ring budget
# gives them its 73 ps of clock-to-output and the tile's 85 ps pin to pin: about 160 ps from their
# clock pin to carry_out, which the output delay alone allows 865 ps (design review, AB1). The timer
# takes the output delay of 219 ps off a maximum delay to an output, so the bound is written as
# 160 + 219 ps, counted from the flops' own clock pin.
set_max_delay [expr {160 + 219}] -ignore_clock_latency -from [get_cells {carry_candidate*}] -to [get_ports carry_out]

# neighbour samples, registered on both sides: half the period each way
# At nine taps sample 0 of nbr_out is the newest sample of nbr_in passed straight through, so the
# path from the register two tiles back crosses the tile between. That tile takes 150 ps of it, and
# the sample reaches the next window 150 ps and a 40 ps crossing after the registered ones: the
# east turn between the rows is the longest crossing (design review, AB2).
set neighbour_bits [llength [get_ports nbr_in*]]
set passed_bits [expr {$neighbour_bits == 48 ? 6 : 0}]
set registered_in {}
set registered_out {}
set passed_in {}
set passed_out {}
for {set bit 0} {$bit < $neighbour_bits} {incr bit} {
    if {$bit < $passed_bits} {
        lappend passed_in "nbr_in\[$bit\]"
        lappend passed_out "nbr_out\[$bit\]"
    } else {
        lappend registered_in "nbr_in\[$bit\]"
        lappend registered_out "nbr_out\[$bit\]"
    }
}
set_input_delay {*}$outside -max 555 [get_ports $registered_in]
set_input_delay {*}$outside -min 0 [get_ports $registered_in]
set_output_delay {*}$outside -max 555 [get_ports $registered_out]
set_output_delay {*}$outside -min 0 [get_ports $registered_out]
if {$passed_bits} {
    set_input_delay {*}$outside -max 745 [get_ports $passed_in]
    set_input_delay {*}$outside -min 0 [get_ports $passed_in]
    set_output_delay {*}$outside -max 379 [get_ports $passed_out]
    set_output_delay {*}$outside -min 0 [get_ports $passed_out]
}

# samples from the feeder register
set_input_delay {*}$outside -max 555 [get_ports {smp_data* smp_valid}]
set_input_delay {*}$outside -min 0 [get_ports {smp_data* smp_valid}]

# coefficients from the broadcast register, correlator sums to the reduction
set_input_delay {*}$outside -max 555 [get_ports {coef_ffe* coef_c* coef_amp* rel_shift*}]
set_input_delay {*}$outside -min 0 [get_ports {coef_ffe* coef_c* coef_amp* rel_shift*}]
set_output_delay {*}$outside -max 555 [get_ports {corr_ffe* corr_c* corr_amp* corr_valid}]
set_output_delay {*}$outside -min 0 [get_ports {corr_ffe* corr_c* corr_amp* corr_valid}]

# decisions to the collection register, equalized samples to the capture buffer
set_output_delay {*}$outside -max 555 [get_ports {dec_data* dec_valid cap_data* cap_valid}]
set_output_delay {*}$outside -min 0 [get_ports {dec_data* dec_valid cap_data* cap_valid}]

# reset from the top's synchronizer
set_input_delay {*}$outside -max 555 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan ports, timed in this mode too
set_input_delay {*}$outside -max 555 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 555 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
