# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# LVT is the main flavour and comes first, so that it sets the units and the default cells. SLVT
# serves late paths, at most 32% of the cells. RVT is left out: synthesis and repair would take it
# for most cells to save leakage, and LVT would no longer be the main flavour.
set flavours {LVT SLVT}
set slvt_share 0.32
set lef_tags {LVT L RVT R SLVT SL}
set cell_lefs [lmap flavour $flavours {
    string cat $platform/lef/asap7sc7p5t_28_[dict get $lef_tags $flavour]_1x_220121a.lef
}]

proc liberty_files {corner} {
    set files {}
    foreach flavour $::flavours {
        foreach group {SIMPLE INVBUF AO OA SEQ} {
            lappend files {*}[glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
        }
    }
    return $files
}

# cells kept out of every step: the x4 flop has no scan twin, scan flops and clock gates come only
# from the scan step and the RTL, and the fractional sizes crowd the pins
set dont_use_cells {
    DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*
}

# scan flops for the plain ones
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# with several corners, the first is the one that setup and reports go by
proc read_cells {corners} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    if {[llength $corners] == 1} {
        foreach lib [liberty_files $corners] { read_liberty $lib }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [liberty_files $corner] { read_liberty -corner $corner $lib }
    }
}

# stage databases
proc save_stage {stage} {
    write_db $::build_dir/$stage/$::top.odb
    write_def $::build_dir/$stage/$::top.def
}

# fails the stage when SLVT cells pass their share
proc check_flavours {} {
    set cells 0
    set fast 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast }
    }
    set share [expr {double($fast) / $cells}]
    puts [format "SLVT: %d of %d cells, %.1f%%" $fast $cells [expr {100 * $share}]]
    if {$share > $::slvt_share} { error "SLVT cells pass [expr {100 * $::slvt_share}]% of the cells" }
}

# worst paths, slack and limits of a stage, and the level's own paths of note
proc timing_reports {stage {paths {}}} {
    set file $::build_dir/$stage/timing.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout input_pins} -digits 1 > $file
    foreach {from to} $paths {
        report_checks -path_delay max -through $from -to $to -format full_clock_expanded \
            -fields {slew cap fanout input_pins} -digits 1 >> $file
    }
    report_wns -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_design_area >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    puts "$stage: wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
}

# fails the stage on unconstrained ends, ports without delays, unclocked registers and loops
proc check_constraints {stage} {
    set file $::build_dir/$stage/check_setup.rpt
    check_setup -verbose > $file
    set channel [open $file]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        puts $text
        error "$stage: the constraints leave gaps, see $file"
    }
}

# every instance's supply pins are on VDD and VSS
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { incr open }
        }
    }
    if {$open} { error "$open supply pins are not on VDD or VSS" }
}

# scan: swaps each plain flop for its scan twin under the same name, scan enable on SE
proc swap_scan_flops {twins enable_port} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^(DFFHQNx\d)(_.*)$} [[$inst getMaster] getName] -> base suffix]} continue
        set twin [[ord::get_db] findMaster [dict get $twins $base]$suffix]
        set name [$inst getName]
        set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        foreach pin {D CLK QN} net $nets { [$flop findITerm $pin] connect $net }
        [$flop findITerm SE] connect $enable
        incr count
    }
    return $count
}

# scan: threads the scan flops into chains by place. The flops are cut by x into strips of equal
# count; each chain runs north up the west half of its strip and back south down the east half, so
# that it starts and ends near the south edge, where its ports are. SDFH has only QN, so each link
# inverts, which the shift test allows for.
proc stitch_scan_chains {chains in_port out_port buffer} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [list $inst [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]

        set in [$block findBTerm "$in_port\[$chain\]"]
        set net [$in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "$in_port\[$chain\]"]
            $in connect $net
        }
        foreach flop [concat $up $down] {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }

        # the RTL ties the scan output low: its driver gives way to a buffer from the chain's end
        set out [[$block findBTerm "$out_port\[$chain\]"] getNet]
        foreach iterm [$out getITerms] {
            if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
        }
        set last [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "${out_port}_buffer_$chain"]
        [$last findITerm A] connect $net
        [$last findITerm Y] connect $out
    }
    remove_unloaded_cells
    return $total
}

# removes ties and buffers that drive nothing, such as the tie cell behind the scan outputs
proc remove_unloaded_cells {} {
    set block [ord::get_db_block]
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
            set outputs [lmap iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set iterm
            }]
            if {![llength $outputs]} continue
            set loads 0
            foreach iterm $outputs {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
            if {$loads == 0} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
    }
}

# every macro is fixed, inside the core, on the manufacturing grid, and clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { error "macro $name leaves the core" }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
        foreach other $macros {
            set rect [$other getBBox]
            if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax]
                && [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    puts "[llength $macros] macros placed legally"
}

# Behind the tree the layout tool times a path from port to port with the reference register's late
# clock arrival at launch and its early one at capture, 24 ps apart in the tile, where sign-off takes
# one arrival for both. The tile's ring path from carry_in to carry_out then read 24 ps short of
# sign-off's figure. The late delays of the ring ports, and the carry flops' bound, are stated again
# against the clock edge with the first corner's mean arrival added in. From port to port the mean
# cancels, so that path is timed as sign-off times it at every corner; the ports' paths to and from
# registers are exact at the first corner, which setup goes by. The mean is taken on the stage's
# parasitics, so a stage calls this after it reads or estimates them. OpenSTA drops a port's early
# delay with its late one, so the early delays are stated again against the reference register.
proc restate_ring_port_delays {} {
    # a scene is an object in one timer and a name in another
    set scene [lindex [get_scenes] 0]
    set corner [expr {[catch {get_name $scene} name] ? $scene : $name}]
    set mean [mean_clock_arrival clk_dsp $corner]
    set_input_delay -clock clk_dsp -max [expr {$::ring_input + $mean}] [get_ports carry_in]
    set_output_delay -clock clk_dsp -max [expr {$::ring_output - $mean}] [get_ports carry_out]
    set outside [at_mean_arrival clk_dsp]
    set_input_delay {*}$outside -min $::ring_input_early -add_delay [get_ports carry_in]
    set_output_delay {*}$outside -min $::ring_output_early -add_delay [get_ports carry_out]
    set_max_delay [expr {$::carry_flops_to_output + $::ring_output - $mean}] -ignore_clock_latency \
        -from [get_cells {carry_candidate*}] -to [get_ports carry_out]
    puts [format "ring ports timed from the mean clock arrival at %s, %.1f ps" $corner $mean]
}
