# The block's own timing at its ports in the terms of the hand-off model's arcs, from the routed top
# timed flat with every tile's netlist and parasitics at one corner. REPORT gets lines in ps and fF:
# "load PORT FF" for each output, then, with DRIVE naming the constraints that drive the inputs,
# "slew PORT MAX_RISE MAX_FALL MIN_RISE MIN_FALL" for each input and nothing more. Without DRIVE, PART
# 0 adds "period CLOCK PS", "arc CLOCK PORT KIND RISE FALL" at 0 ps on every input (KIND setup or hold
# at an input, late or early clock-to-output at an output, none where no path is timed) and
# "through FROM TO" for a path from port to port. Each part then adds "run ID CLOCK SLEW" and "point
# ID PORT KIND RISE FALL" for its runs of PLAN, and both end with "end". LIBRARIES names the top's
# library setup.
source flow/common.tcl
source $::env(LIBRARIES)
set corner $::env(CORNER)

# cells, SRAM and netlists
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_liberty $::env(SRAM_LIB)
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dfe_top

# parasitics: the top's own, then one copy of the tile's for each instance
read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == dfe_tile" *]
if {[llength $tiles] != 8} { error "[llength $tiles] tile instances in the top, not 8" }
foreach tile $tiles { read_spef -path [get_full_name $tile] $::env(TILE_SPEF) }

# constraints
# A model's arc starts at an ideal edge of its own clock, so every port is timed against one clock
# at a time with delays of 0, and paths between the clocks are false.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach from [all_clocks] {
    foreach to [all_clocks] {
        if {$from ne $to} { set_false_path -from $from -to $to }
    }
}

# ports
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}
set outputs [all_outputs]
set report [open $::env(REPORT) w]
foreach port $outputs {
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    puts $report [format "load %s %.3f" [get_full_name $port] $load]
}

# slews under the block's own drive
# The drive can't be taken back once it is set, and the models' arcs start at a bare slew, so the
# slews are measured in a session of their own.
if {[info exists ::env(DRIVE)]} {
    read_sdc $::env(DRIVE)
    foreach port [all_inputs] {
        set slews {}
        foreach side {max min} {
            foreach edge {rise fall} {
                lappend slews [format %.3f [get_property $port slew_${side}_$edge]]
            }
        }
        puts $report "slew [get_full_name $port] [join $slews]"
    }
    puts $report end
    close $report
    exit
}

# figures from the port's slack: the period less it for setup and the late clock-to-output, its
# negative for hold and itself for the early clock-to-output
proc arc_line {tag clock period port kind side sign} {
    set values {}
    foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        if {$slack eq "INF"} {
            lappend values none
        } elseif {$side eq "max"} {
            lappend values [format %.3f [expr {$period - $slack}]]
        } else {
            lappend values [format %.3f [expr {$sign * $slack}]]
        }
    }
    return "$tag [get_full_name $port] $kind [join $values]"
}

proc input_lines {tag clock period port timed} {
    if {[dict exists $timed [get_full_name $port]]} {
        return [list [arc_line $tag $clock $period $port setup max -1] [arc_line $tag $clock $period $port hold min -1]]
    }
    return [list "$tag [get_full_name $port] setup none none" "$tag [get_full_name $port] hold none none"]
}

proc output_lines {tag clock period port} {
    return [list [arc_line $tag $clock $period $port late max 1] [arc_line $tag $clock $period $port early min 1]]
}

# The timer leaves a slack of 0 rather than none at an input whose paths reach no check, so an
# input counts as timed only where a path from it is found: as the start of the worst path to some
# end, or else by a search from the port alone.
proc timed_inputs {inputs} {
    set timed {}
    foreach path [find_timing_paths -from $inputs -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
        dict set timed [get_full_name [get_property $path startpoint]] 1
    }
    foreach port $inputs {
        set name [get_full_name $port]
        if {[dict exists $timed $name]} continue
        if {[get_property $port slack_max] eq "INF" && [get_property $port slack_min] eq "INF"} continue
        if {[llength [find_timing_paths -from $port -path_delay min_max]]} { dict set timed $name 1 }
    }
    return $timed
}

proc clock_delays {clock} {
    foreach port $::inputs { set_input_delay 0 -clock $clock $port }
    foreach port $::outputs { set_output_delay 0 -clock $clock $port }
}

# table points
# PLAN lists load configurations, each with a load on both edges of every output and with runs that
# time one clock at one slew at its pin and one slew on both edges of every input of that clock.
# PART 0 of a corner times the arcs at 0 ps and the first half of the configurations, PART 1 the
# rest, so that the two run side by side.
set configs {}
set runs {}
set plan [open $::env(PLAN)]
while {[gets $plan line] >= 0} {
    set fields [split [string trim $line]]
    switch -- [lindex $fields 0] {
        config {
            dict set configs [lindex $fields 1] {}
        }
        load {
            lassign $fields - config port rise fall
            if {![dict exists $configs $config]} { error "plan line before its configuration: $line" }
            dict lappend configs $config [get_ports $port] $rise $fall
        }
        run {
            lassign $fields - id config clock slew
            if {![dict exists $configs $config]} { error "plan line before its configuration: $line" }
            dict set runs $id [dict create config $config clock $clock slew $slew transitions {}]
        }
        transition {
            lassign $fields - id port rise fall
            if {![dict exists $runs $id]} { error "plan line before its run: $line" }
            dict with runs $id { lappend transitions [get_ports $port] $rise $fall }
        }
        default { error "unread plan line: $line" }
    }
}
close $plan
if {![dict size $runs]} { error "the plan has no runs" }
set half [expr {[dict size $configs] / 2}]
set part $::env(PART)
if {$part == 0} {
    set mine [lrange [dict keys $configs] 0 [expr {$half - 1}]]
} else {
    set mine [lrange [dict keys $configs] $half end]
}

# one clock at a time, with the constraints' loads and no slew at any input
if {$part == 0} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set period [get_property $clock period]
        puts $report [format "period %s %.3f" $name $period]
        clock_delays $clock

        set timed [timed_inputs $inputs]
        foreach port $inputs {
            puts $report [join [input_lines "arc $name" $clock $period $port $timed] \n]
        }
        foreach port $outputs {
            puts $report [join [output_lines "arc $name" $clock $period $port] \n]
        }

        set paths [find_timing_paths -from $inputs -to $outputs -path_delay max -group_path_count 1000 \
            -endpoint_path_count 1]
        foreach path $paths {
            set ends [lmap end {startpoint endpoint} { get_full_name [get_property $path $end] }]
            puts $report "through [join $ends]"
        }
    }
}

# the configurations of this part
foreach config $mine {
    foreach {port rise fall} [dict get $configs $config] {
        set_load -rise $rise $port
        set_load -fall $fall $port
    }

    # The timer keeps a net's reduced parasitics with the load it first saw, and a later set_load
    # changes nothing on a net with parasitics, so the output nets' parasitics are read again.
    read_spef $::env(PORT_SPEF)

    foreach clock [all_clocks] {
        set name [get_name $clock]
        set period [get_property $clock period]
        set delays_set 0
        dict for {id run} $runs {
            if {[dict get $run config] ne $config || [dict get $run clock] ne $name} continue
            if {!$delays_set} {
                clock_delays $clock
                set delays_set 1
            }
            puts $report "run $id $name [dict get $run slew]"
            set_input_transition [dict get $run slew] [get_ports [get_full_name [get_property $clock sources]]]
            foreach {port rise fall} [dict get $run transitions] {
                set_input_transition -rise $rise $port
                set_input_transition -fall $fall $port
            }
            foreach {port rise fall} [dict get $run transitions] {
                puts $report [arc_line "point $id" $clock $period $port setup max -1]
                puts $report [arc_line "point $id" $clock $period $port hold min -1]
            }
            foreach {port rise fall} [dict get $configs $config] {
                puts $report [join [output_lines "point $id" $clock $period $port] \n]
            }
        }
    }
}
puts $report end
close $report
