# Skew and insertion delay of clk_dsp flat across the routed top and every routed tile, at one corner
# in a session of its own. The sinks are the clock pins of every register of the top and of the eight
# tiles and the SRAMs' clock pins; clock gates are no sinks. For each sink the rising clock's late
# arrival is taken from the clock port. REPORT gets lines "insertion CORNER min|mean|max PS" and
# "skew CORNER PS" (the spread of the late arrivals over all sinks), then the timer's own skew
# report. A spread over LIMIT (100 ps unless set), a corner without sinks in every tile, the top and
# the SRAMs, or a sink without an arrival ends the run with an error. SDC names the functional
# constraints and LIBRARIES the top's library setup. With RING_SKEW_LIMIT set, the line "ring skew
# CORNER PS" gives the latest arrival at tile 0's carry flops less the earliest at the ring register,
# the skew term of the ring's path from those flops, and a term over that limit ends the run too.
# Each SRAM's arrival is given as "sram CORNER NAME PS". With SRAM_REFERENCE, another layout's report
# at the same corner, "sram offset" lines give each SRAM's arrival less the reference's, and with
# SRAM_OFFSET_LIMIT a latest offset over that limit, or an SRAM missing on either side, ends the run.
source flow/common.tcl
source $::env(LIBRARIES)
set corner $::env(CORNER)
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 100}]

foreach lib [corner_libraries $corner] { read_liberty $lib }
read_liberty $::env(SRAM_LIB)
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dfe_top

read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == dfe_tile" *]
if {[llength $tiles] != 8} { error "[llength $tiles] tile instances in the top, not 8" }
foreach tile $tiles { read_spef -path [get_full_name $tile] $::env(TILE_SPEF) }

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::find_timing

# sinks: register clock pins of clk_dsp, less the clock gates, and the SRAMs' clock pins, which the
# timer counts among the registers too and which are added once below
set sinks {}
foreach pin [get_pins -of_objects [all_registers -clock clk_dsp] -filter "is_clock == 1"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master eq "fakeram_256x64"} continue
    lappend sinks $pin
}
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $srams] != 9} { error "[llength $srams] SRAMs in the top, not 9" }
foreach sram $srams { lappend sinks [get_pins [get_full_name $sram]/clk] }

# late rising arrival at each sink, grouped by where it lies
set arrivals {}
set groups {}
foreach pin $sinks {
    set name [get_full_name $pin]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} { error "no clock arrival at $name" }
    set time [expr {[$path arrival] * 1e12}]
    lappend arrivals $time
    if {[regexp {^(u_tile\d)/} $name -> tile]} {
        dict lappend groups $tile $time
    } elseif {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict lappend groups srams $time
    } else {
        dict lappend groups top $time
    }
}
foreach group {top srams u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7} {
    if {![dict exists $groups $group]} { error "no clk_dsp sink in $group at $corner" }
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
set low [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
set skew [expr {$high - $low}]

set report [open $::env(REPORT) w]
puts $report [format "sinks %s %d" $corner [llength $arrivals]]
puts $report [format "insertion %s min %.1f" $corner $low]
puts $report [format "insertion %s mean %.1f" $corner [mean $arrivals]]
puts $report [format "insertion %s max %.1f" $corner $high]
puts $report [format "skew %s %.1f" $corner $skew]
dict for {group times} $groups {
    puts $report [format "  %-8s %5d sinks, insertion %.1f to %.1f ps, mean %.1f ps" $group [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
}
foreach name [lsort [lmap sram $srams { get_full_name $sram }]] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name/clk] vertices] 0] rise max]
    set sram_arrival($name) [expr {[$path arrival] * 1e12}]
    puts $report [format "sram %s %s %.1f" $corner $name $sram_arrival($name)]
}

# each SRAM's clock against a reference layout's, from that layout's report at this corner
if {[info exists ::env(SRAM_REFERENCE)] && $::env(SRAM_REFERENCE) ne ""} {
    set reference {}
    set file [open $::env(SRAM_REFERENCE)]
    foreach line [split [read $file] \n] {
        if {[regexp "^sram $corner (\\S+) (-?\[0-9.\]+)\$" $line -> name time]} { dict set reference $name $time }
    }
    close $file
    set offsets {}
    foreach name [lsort [array names sram_arrival]] {
        if {![dict exists $reference $name]} { error "no arrival of $name at $corner in $::env(SRAM_REFERENCE)" }
        set offset [expr {$sram_arrival($name) - [dict get $reference $name]}]
        lappend offsets $offset
        puts $report [format "sram offset %s %s %.1f (reference %.1f ps)" $corner $name $offset [dict get $reference $name]]
    }
    if {[dict size $reference] != [array size sram_arrival]} {
        error "[dict size $reference] SRAMs in the reference at $corner, [array size sram_arrival] here"
    }
    set sram_offset [tcl::mathfunc::max {*}$offsets]
    puts $report [format "sram offset %s max %.1f" $corner $sram_offset]
}

puts $report "\nthe timer's own skew report, which also counts each clock gate's enable check against its clock"
puts $report "pin, early by design"
close $report

# the skew term of the ring's path from tile 0's carry flops to the ring register
if {[info exists ::env(RING_SKEW_LIMIT)] && $::env(RING_SKEW_LIMIT) ne ""} {
    set launch {}
    foreach pin [get_pins u_tile0/carry_candidate*/CLK] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL" || $path eq ""} { error "no clock arrival at [get_full_name $pin]" }
        lappend launch [expr {[$path arrival] * 1e12}]
    }
    set capture {}
    foreach pin [get_pins {u_ring.ring$*/CLK}] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
        if {$path eq "NULL" || $path eq ""} { error "no clock arrival at [get_full_name $pin]" }
        lappend capture [expr {[$path arrival] * 1e12}]
    }
    if {![llength $launch] || [llength $capture] != 1} {
        error "[llength $launch] carry flops in tile 0 and [llength $capture] ring registers found"
    }
    set ring_skew [expr {[tcl::mathfunc::max {*}$launch] - [lindex $capture 0]}]
    set report [open $::env(REPORT) a]
    puts $report [format "ring skew %s %.1f (tile 0's %d carry flops, latest %.1f ps; ring register, earliest %.1f ps)" \
        $corner $ring_skew [llength $launch] [tcl::mathfunc::max {*}$launch] [lindex $capture 0]]
    close $report
}
report_clock_skew -digits 1 >> $::env(REPORT)
if {$skew > $limit} { error [format "clk_dsp skew %.1f ps at %s is over %s ps" $skew $corner $limit] }
if {[info exists sram_offset] && [info exists ::env(SRAM_OFFSET_LIMIT)] && $::env(SRAM_OFFSET_LIMIT) ne ""
    && $sram_offset > $::env(SRAM_OFFSET_LIMIT)} {
    error [format "an SRAM's clock comes %.1f ps later at %s than in the reference, over %s ps" $sram_offset $corner \
        $::env(SRAM_OFFSET_LIMIT)]
}
if {[info exists ring_skew] && $ring_skew > $::env(RING_SKEW_LIMIT)} {
    error [format "the ring's skew term %.1f ps at %s is over %s ps" $ring_skew $corner $::env(RING_SKEW_LIMIT)]
}
