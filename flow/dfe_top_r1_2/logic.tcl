# The logic patch from release 1.1 to the patched RTL, found between synthesized netlists as for
# release 1.1. The layout names its cells as release 1.0's netlist did, with release 1.1's patch on
# it, so that netlist is rebuilt first by the same steps as release 1.1's patch_logic stage. It is
# then changed until it computes what the patched RTL's netlist computes at every register, block
# and port, keeping the cells that still serve, and the change is written as a list of commands.
source flow/common.tcl
source flow/dfe_top/libraries.tcl
set stage logic
set build_dir $::env(BUILD_DIR)
set base_dir [file join [file dirname $build_dir] dfe_top]
set views $base_dir/views

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $views/dfe_tile.lef
foreach lib [corner_libraries SS] { read_liberty $lib }
read_liberty $views/fakeram_256x64_slow.lib
read_liberty $views/dfe_tile_slow.lib
read_verilog $base_dir/synth/dfe_top.v
link_design dfe_top
follow_netlist $base_dir/eco_synth/dfe_top.v

# every cell with its master and the net on each signal pin
proc connections {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
    }
    return $cells
}
set nets_before [lmap net [[ord::get_db_block] getNets] { $net getName }]
set before [connections]
follow_netlist $build_dir/synth/dfe_top.v
set after [connections]

# removed cells, new nets, new cells, and the pins of kept cells that change nets
set commands {}
set counts {removed 0 nets 0 cells 0 pins 0}
dict for {name cell} $before {
    if {[dict exists $after $name]} continue
    lappend commands [list logic_remove $name [lindex $cell 0]]
    dict incr counts removed
}
set known [dict create {*}[concat {*}[lmap net $nets_before { list $net 1 }]]]
foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $known [$net getName]]} continue
    lappend commands [list logic_net [$net getName]]
    dict incr counts nets
}
dict for {name cell} $after {
    lassign $cell master pins
    if {![dict exists $before $name]} {
        lappend commands [list logic_cell $name $master $pins]
        dict incr counts cells
        continue
    }
    lassign [dict get $before $name] old_master old_pins
    if {$master ne $old_master} { error "$name changes from $old_master to $master" }
    foreach {pin net} $pins {
        if {[dict get $old_pins $pin] eq $net} continue
        lappend commands [list logic_pin $name $pin [dict get $old_pins $pin] $net]
        dict incr counts pins
    }
}

set channel [open $build_dir/$stage/patch.tcl w]
puts $channel [join $commands \n]
close $channel
puts [format "$stage: %d cells removed, %d nets and %d cells added, %d pins of kept cells moved" \
    [dict get $counts removed] [dict get $counts nets] [dict get $counts cells] [dict get $counts pins]]
