# ring path, register to register, split into the tiles' carry arcs and the top's share
proc ring_report {file} {
    sta::with_output_to_variable text {
        report_checks -path_delay max -through [get_pins u_tile0/carry_in] -through [get_pins u_tile7/carry_out] \
            -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1
    }
    set channel [open $file w]
    puts $channel $text

    set tiles {}
    set top 0.0
    set launch ""
    set data 0
    foreach line [split $text \n] {
        if {![regexp {^\s*(?:\d+\s+[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)} $line -> delay time pin]} continue
        if {!$data} {
            if {[string match u_ring.*/Q* $pin]} {
                set data 1
                set launch $delay
            }
            continue
        }
        if {[regexp {^u_tile(\d)/carry_out$} $pin -> index]} {
            dict set tiles $index $delay
        } else {
            set top [expr {$top + $delay}]
        }
        if {[string match u_ring.*/D $pin]} break
    }
    regexp {(-?[\d.]+)\s+slack} $text -> slack

    puts $channel "ring budget"
    puts $channel [format "  clock to output       %6.1f ps" $launch]
    dict for {index delay} $tiles {
        puts $channel [format "  tile %d carry arc      %6.1f ps (budget 85)" $index $delay]
    }
    puts $channel [format "  top wires and cells   %6.1f ps (budget 150)" $top]
    puts $channel [format "  slack                 %6.1f ps" $slack]

    # the ring from tile 0's carry flops, which start it in place of the ring register: the tile's
    # view gives their clock-to-carry_out arc from its clock pin
    sta::with_output_to_variable start {
        report_checks -path_delay max -from [get_pins u_tile0/clk_dsp] -through [get_pins u_tile0/carry_out] \
            -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1
    }
    if {![regexp {(-?[\d.]+)\s+slack} $start -> start_slack]
        || ![regexp {(-?[\d.]+)\s+[\d.]+\s+[v^]\s+u_tile0/carry_out} $start -> start_arc]} {
        error "no ring path from tile 0's carry flops"
    }
    puts $channel "\nring from tile 0's carry flops"
    puts $channel $start
    puts $channel [format "  tile 0 clock pin to carry_out  %6.1f ps" $start_arc]
    puts $channel [format "  slack                          %6.1f ps" $start_slack]
    close $channel
    puts [format "$::stage: ring tiles %s ps, top %.1f ps, slack %.1f ps; from tile 0's carry flops %.1f ps, slack %.1f ps" \
        [join [dict values $tiles] /] $top $slack $start_arc $start_slack]
}

# the stage's paths, ring, skew and limits, and one summary line for the make log
proc stage_reports {stage} {
    set file $::build_dir/$stage/timing.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout input_pins} -digits 1 > $file
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout input_pins} -digits 1 >> $file
    report_clock_skew >> $file
    report_wns -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_design_area >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    ring_report $::build_dir/$stage/ring.rpt
    puts [format "%s: wns %.1f ps, tns %.1f ps, hold %.1f ps" $stage \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}
