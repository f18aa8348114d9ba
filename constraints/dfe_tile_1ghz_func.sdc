# dfe_tile_1ghz: the 1.0 GHz speed grade of the tile, constrained as dfe_tile with clk_dsp at 1.0 ns
# clk_dsp
create_clock -name clk_dsp -period 1000 [get_ports clk_dsp]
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
# Late delays at SS with the 5% derate, from the specification's ring budget of the 1.0 GHz grade:
# the ring register's clock-to-output of 66 ps, its output inverter and the wire to tile 0 of 20 ps,
# seven tiles of 84 ps, six channel crossings of 1 ps and the east turn of 45 ps bring carry_in to
# tile 7 at 725 ps. carry_out then leaves the tile its 84 ps of the 1000 ps period less 27 ps of
# uncertainty. The return of 110 ps and the ring register's setup of 24 ps leave 30 ps of margin in
# the output delay.
set ring_input 725
set ring_output 164
set_input_delay {*}$outside -max $ring_input [get_ports carry_in]
set_output_delay {*}$outside -max $ring_output [get_ports carry_out]

# carry_in is held from 20 ps before the mean clock arrival, earlier than any tile sees it: tile 0
# gets it from the ring register 8 ps after the clock at FF, skew included, and the others later.
# The margin keeps the hold cells of the registers behind carry_in inside the tile, on their own
# branch, so that the top, whose tree puts up to 22 ps between neighbouring tiles, needs none on the
# ring between them.
set ring_input_early -20
set ring_output_early 0
set_input_delay {*}$outside -min $ring_input_early [get_ports carry_in]
set_output_delay {*}$outside -min $ring_output_early [get_ports carry_out]

# The path from carry_in to carry_out ends at no register in the tile. Its hold is checked where it
# ends, at the next tile's registers and at the ring register, by the top's sign-off and the flat
# timing check, so the tile asks no hold of it and puts no hold cell on the ring.
set_false_path -hold -from [get_ports carry_in] -to [get_ports carry_out]

# In tile 0 the ring starts at the carry flops in place of the ring register. They are held to
# 150 ps from their clock pin to carry_out, the register's clock-to-output and a tile's share,
# where the output delay alone would leave 809 ps (design review, AB1).
# The timer takes the output delay off a maximum delay to an output, so the bound is written as
# 150 ps plus the output delay, counted from the flops' own clock pin.
set carry_flops_to_output 150
set_max_delay [expr {$carry_flops_to_output + $ring_output}] -ignore_clock_latency -from [get_cells {carry_candidate*}] -to [get_ports carry_out]

# neighbour samples, registered on both sides: half the period each way
# At nine taps sample 0 of nbr_out is the newest sample of nbr_in passed straight through, so the
# path from the register two tiles back crosses the tile between. That tile takes 150 ps of it, and
# the sample reaches the next window 150 ps and an 80 ps crossing after the registered ones (500 ps,
# half the period, at 1.0 ns): the
# east turn between the rows is the longest crossing, 72.7 ps at SS in the routed top (runs R07;
# design review, AB2 and RB6).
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
set_input_delay {*}$outside -max 500 [get_ports $registered_in]
set_input_delay {*}$outside -min 0 [get_ports $registered_in]
set_output_delay {*}$outside -max 500 [get_ports $registered_out]
set_output_delay {*}$outside -min 0 [get_ports $registered_out]
if {$passed_bits} {
    set_input_delay {*}$outside -max 730 [get_ports $passed_in]
    set_input_delay {*}$outside -min 0 [get_ports $passed_in]
    set_output_delay {*}$outside -max 323 [get_ports $passed_out]
    set_output_delay {*}$outside -min 0 [get_ports $passed_out]
}

# samples from the feeder register
set_input_delay {*}$outside -max 500 [get_ports {smp_data* smp_valid}]
set_input_delay {*}$outside -min 0 [get_ports {smp_data* smp_valid}]

# coefficients from the broadcast register, correlator sums to the reduction
set_input_delay {*}$outside -max 500 [get_ports {coef_ffe* coef_c* coef_amp* rel_shift*}]
set_input_delay {*}$outside -min 0 [get_ports {coef_ffe* coef_c* coef_amp* rel_shift*}]
set_output_delay {*}$outside -max 500 [get_ports {corr_ffe* corr_c* corr_amp* corr_valid}]
set_output_delay {*}$outside -min 0 [get_ports {corr_ffe* corr_c* corr_amp* corr_valid}]

# decisions to the collection register, equalized samples to the capture buffer
set_output_delay {*}$outside -max 500 [get_ports {dec_data* dec_valid cap_data* cap_valid}]
set_output_delay {*}$outside -min 0 [get_ports {dec_data* dec_valid cap_data* cap_valid}]

# reset from the top's synchronizer
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan ports, timed in this mode too
set_input_delay {*}$outside -max 500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
