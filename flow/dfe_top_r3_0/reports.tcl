# nets of the ring path, from the ring register's output through the eight tiles to its input
proc ring_nets {} {
    set nets {}
    foreach path [find_timing_paths -path_delay max -through [get_pins u_tile0/carry_in] \
        -through [get_pins u_tile7/carry_out]] {
        foreach point [get_property $path points] {
            set net [get_nets -of_objects [get_property $point pin]]
            if {$net ne "" && $net ni $nets} { lappend nets $net }
        }
    }
    if {![llength $nets]} { error "the ring path through the eight tiles was not found" }
    return $nets
}

# hold repair that leaves the ring's nets alone
# The ring's own length meets its hold by far (35 ps at FF into the ring register without any hold
# cell), but the repair's margin and the estimates before routing had it put hold cells after the
# register's reset gate, 55 ps at SS on the ring's return. A real miss on these nets fails the
# stage's closing hold check.
# A scan input that the chain hangs on a ring net first gets a buffer of its own, so that the
# shift path's hold can be mended on a net outside the ring.
proc repair_hold_beside_ring {margin} {
    set ring [ring_nets]
    foreach net $ring {
        set scan_pins {}
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin lib_pin_name] eq "SI"} { lappend scan_pins $pin }
        }
        if {![llength $scan_pins]} continue
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $scan_pins -buffer_name ring_scan -net_name ring_scan
        foreach pin $scan_pins {
            if {[get_full_name [get_nets -of_objects $pin]] eq [get_full_name $net]} {
                error "no buffer between ring net [get_full_name $net] and [get_full_name $pin]"
            }
        }
        puts "$::stage: [join [lmap pin $scan_pins { get_full_name $pin }] { }] taken off ring net [get_full_name $net] by a buffer"
    }
    set ring [ring_nets]
    set_dont_touch $ring
    repair_timing -hold -hold_margin $margin
    unset_dont_touch $ring
}

# clock arrival at the SRAMs, late at the slow corner and early at the fast one
proc sram_clock_report {} {
    set late {}
    set early {}
    foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
        set vertex [lindex [[get_pins [get_full_name $sram]/clk] vertices] 0]
        lappend late [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e12}]
        lappend early [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival] * 1e12}]
    }
    if {[llength $late] != 9} { error "[llength $late] SRAMs in the top, not 9" }
    puts [format "$::stage: SRAM clocks %.1f to %.1f ps late, %.1f to %.1f ps early" [tcl::mathfunc::min {*}$late] \
        [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}

# ring path, register to register, split into the tiles' carry arcs and the top's share
proc ring_report {file} {
    sta::with_output_to_variable text {
        report_checks -path_delay max -through [get_pins u_tile0/carry_in] -through [get_pins u_tile7/carry_out] \
            -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1
    }
    set channel [open $file w]
    puts $channel $text

    # the top's share by segment: the ring register's output to tile 0, the six channel crossings,
    # the east turn from tile 3 to tile 4, and the return from tile 7 to the register's input
    set budgets {entry 20 crossings 6 east_turn 45 return 110}
    set tile_budget 84
    set top_budget 181
    set launch_budget 66
    set shares {entry 0.0 crossings 0.0 east_turn 0.0 return 0.0}
    set tiles {}
    set launch ""
    set segment ""
    foreach line [split $text \n] {
        if {![regexp {^\s*(?:\d+\s+[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)} $line -> delay time pin]} continue
        if {$segment eq ""} {
            if {[string match u_ring.*/Q* $pin]} {
                set segment entry
                set launch $delay
            }
            continue
        }
        if {[regexp {^u_tile(\d)/carry_out$} $pin -> index]} {
            dict set tiles $index $delay
            set segment [expr {$index == 3 ? "east_turn" : $index == 7 ? "return" : "crossings"}]
            continue
        }
        dict set shares $segment [expr {[dict get $shares $segment] + $delay}]
        if {[string match u_ring.*/D $pin]} break
    }
    if {$launch eq "" || [dict size $tiles] != 8 || ![regexp {(-?[\d.]+)\s+slack} $text -> slack]} {
        error "the ring path through the eight tiles was not found"
    }
    set top [tcl::mathop::+ {*}[dict values $shares]]

    # one line an item, "budget NAME MEASURED BUDGET", that the ring budget check reads
    puts $channel "ring budget, late delays at SS with the 5% derate (ps)"
    puts $channel [format "budget register %.1f %d" $launch $launch_budget]
    dict for {index delay} $tiles {
        puts $channel [format "budget tile%d %.1f %d" $index $delay $tile_budget]
    }
    dict for {name delay} $shares {
        puts $channel [format "budget %s %.1f %d" $name $delay [dict get $budgets $name]]
    }
    puts $channel [format "budget top %.1f %d" $top $top_budget]
    puts $channel [format "  slack                 %6.1f" $slack]

    # the ring from tile 0's carry flops, which start it in place of the ring register: the tile's
    # view gives their clock-to-carry_out arc from its clock pin. The path ends at the ring register,
    # since the later branch of its clock can leave a tile's carry_in check the worse end.
    sta::with_output_to_variable start {
        report_checks -path_delay max -from [get_pins u_tile0/clk_dsp] -through [get_pins u_tile0/carry_out] \
            -to [get_pins {u_ring.ring$*/D}] -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1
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
    puts [format "$::stage: ring tiles %s ps of %d, top %.1f ps of %d, slack %.1f ps; from tile 0's carry flops %.1f ps, slack %.1f ps" \
        [join [dict values $tiles] /] $tile_budget $top $top_budget $slack $start_arc $start_slack]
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
    sram_clock_report
    puts [format "%s: wns %.1f ps, tns %.1f ps, hold %.1f ps" $stage \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}
