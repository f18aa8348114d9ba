# The block's own timing at its ports in the terms of the hand-off model's arcs, from the routed top
# timed flat with every tile's netlist and parasitics at one corner. REPORT gets lines "period CLOCK
# PS", "load PORT FF", "arc CLOCK PORT KIND RISE FALL" in ps (KIND setup or hold at an input, late or
# early clock-to-output at an output, none where no path is timed), "through FROM TO" for a path
# from port to port, and "end".
source flow/common.tcl
source flow/dfe_top/libraries.tcl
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

# figures from the port's slack: the period less it for setup and the late clock-to-output, its
# negative for hold and itself for the early clock-to-output
proc arc_line {clock period port kind side sign} {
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
    return "arc $clock [get_full_name $port] $kind [join $values]"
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

# one clock at a time
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    puts $report [format "period %s %.3f" $name $period]
    foreach port $inputs { set_input_delay 0 -clock $clock $port }
    foreach port $outputs { set_output_delay 0 -clock $clock $port }

    set timed [timed_inputs $inputs]
    foreach port $inputs {
        if {[dict exists $timed [get_full_name $port]]} {
            puts $report [arc_line $name $period $port setup max -1]
            puts $report [arc_line $name $period $port hold min -1]
        } else {
            puts $report "arc $name [get_full_name $port] setup none none"
            puts $report "arc $name [get_full_name $port] hold none none"
        }
    }
    foreach port $outputs {
        puts $report [arc_line $name $period $port late max 1]
        puts $report [arc_line $name $period $port early min 1]
    }

    foreach path [find_timing_paths -from $inputs -to $outputs -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        puts $report "through [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    }
}
puts $report end
close $report
