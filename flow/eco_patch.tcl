# a logic patch on a routed layout
# The patch names nets and cells of the synthesized netlist, whose names the layout keeps for every
# register and for the cells and nets that synthesis made. Ports are the exception: a port's own net
# feeds only its buffer in the layout, so a new load is joined behind that buffer, to the scan enable
# tree or to a leaf of the clock tree, nearest the new cell, once that is placed.
set patch_new_cells {}
set patch_removed {}
set patch_touched {}
set patch_ports {}
set patch_lost {}

proc patch_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "patch: the layout has no cell $name" }
    return $inst
}

proc patch_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "patch: the layout has no net $name" }
    return $net
}

proc patch_touch {net} {
    if {$net ne "NULL"} { dict set ::patch_touched [$net getName] 1 }
}

# the net a buffer chain from net leads to, for the pin of a kept cell that sits behind hold or
# repair buffers of the synthesized net
proc patch_behind_buffers {net name} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[$net getName] eq $name} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

proc patch_remove {name master} {
    set inst [patch_find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        patch_touch $net
        if {$net ne "NULL" && [$iterm isInputSignal]} { lappend ::patch_lost $net }
    }
    lappend ::patch_removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}

proc patch_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "patch: net $name exists already" }
    odb::dbNet_create [ord::get_db_block] $name
}

# a net of the patch on a pin: ports wait for placement
proc patch_connect {iterm name} {
    if {$name eq ""} return
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        lappend ::patch_ports [list $iterm $name]
        return
    }
    set net [patch_find_net $name]
    $iterm connect $net
    patch_touch $net
}

# New cells; a plain flop comes as its scan twin, whose chain and enable join after placement. A new
# clock gate drives its flops with no tree behind it, so it comes at the drive of a tree buffer.
proc patch_cell {name master pins} {
    set block [ord::get_db_block]
    if {[regexp {^(DFFHQNx\d)(_.*)$} $master -> base suffix]} {
        set master [dict get $::scan_twins $base]$suffix
    }
    regsub {^ICGx1_} $master ICGx3_ master
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "patch: no cell $master" }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "patch: $master has no pin $pin" }
        patch_connect $iterm $net
    }
    lappend ::patch_new_cells $inst
}

# a kept cell's pin onto another net; an input may sit behind buffers of its old net
proc patch_pin {name pin old new} {
    set iterm [[patch_find_inst $name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "patch: $name/$pin is open, not on $old" }
    if {[$iterm isOutputSignal] ? [$net getName] ne $old : ![patch_behind_buffers $net $old]} {
        error "patch: $name/$pin is on [$net getName], not on $old"
    }
    patch_touch $net
    if {[$iterm isInputSignal]} { lappend ::patch_lost $net }
    $iterm disconnect
    patch_connect $iterm $new
}

# cells left driving nothing, from the nets that lost loads back through their fan-in; registers,
# clock gates and blocks stay
proc patch_sweep {} {
    set nets $::patch_lost
    set swept 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]]} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads} continue
        if {$driver eq ""} {
            if {![llength [$net getITerms]]} {
                dict unset ::patch_touched [$net getName]
                odb::dbNet_destroy $net
            }
            continue
        }
        set master [$driver getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} continue
        set outputs [lmap iterm [$driver getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $outputs] != 1} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} {
                patch_touch $input
                lappend nets $input
            }
        }
        lappend ::patch_removed [list [$driver getName] [$master getName]]
        odb::dbInst_destroy $driver
        dict unset ::patch_touched [$net getName]
        odb::dbNet_destroy $net
        incr swept
    }
    return $swept
}

# each new cell first at the mean place of the placed cells on its nets, then legalized in the free
# sites nearest it while every other cell stays locked
proc patch_place {} {
    set block [ord::get_db_block]
    set waiting $::patch_new_cells
    set placed {}
    for {set pass 0} {$pass < 8 && [llength $waiting]} {incr pass} {
        set still {}
        foreach inst $waiting {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                    lappend xs [[$neighbour getBBox] xCenter]
                    lappend ys [[$neighbour getBBox] yCenter]
                }
            }
            if {![llength $xs]} {
                lappend still $inst
                continue
            }
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setPlacementStatus PLACED
            lappend placed $inst
        }
        set waiting $still
    }
    if {[llength $waiting]} { error "patch: [llength $waiting] new cells have no placed neighbour" }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $placed} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_connect
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# the nearest of a list of {net x y}
proc patch_nearest {choices x y} {
    set best {}
    foreach choice $choices {
        lassign $choice net cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    if {$best eq ""} { error "patch: nothing to join" }
    return [lindex $best 0]
}

# the clock port that reaches a pin through buffers alone, or nothing behind a clock gate
proc ungated_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|CLKBUF|HB)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# ports' loads joined by place: a new clock gate's clock at the clock net of the nearest kept gate
# that no other gate stands before, where the tree has its gates, any other clock pin at the nearest
# leaf of its tree that no clock gate stands before, the scan enable at the net
# of the nearest scan flop's SE, any other input behind its buffer
proc patch_join_ports {clock_ports enable_port} {
    set block [ord::get_db_block]
    set leaves {}
    set gate_clocks {}
    set enables {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $::patch_new_cells} {
            set root [ungated_clock_root [$inst findITerm CLK]]
            if {$root eq ""} continue
            dict lappend gate_clocks $root [list [[$inst findITerm CLK] getNet] [$box xCenter] [$box yCenter]]
        } elseif {[string match clkbuf_leaf_* [$inst getName]]} {
            set root [ungated_clock_root [$inst findITerm A]]
            if {$root eq ""} continue
            dict lappend leaves $root [list [[$inst findITerm Y] getNet] [$box xCenter] [$box yCenter]]
        } elseif {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $::patch_new_cells
                  && ![string match spare_* [$inst getName]]} {
            lappend enables [list [[$inst findITerm SE] getNet] [$box xCenter] [$box yCenter]]
        }
    }
    foreach join $::patch_ports {
        lassign $join iterm port
        set box [[$iterm getInst] getBBox]
        if {$port in $clock_ports && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set net [patch_nearest [dict get $gate_clocks $port] [$box xCenter] [$box yCenter]]
        } elseif {$port in $clock_ports} {
            set net [patch_nearest [dict get $leaves $port] [$box xCenter] [$box yCenter]]
        } elseif {$port eq $enable_port} {
            set net [patch_nearest $enables [$box xCenter] [$box yCenter]]
        } else {
            set port_net [[$block findBTerm $port] getNet]
            set loads [lmap load [$port_net getITerms] { $load getInst }]
            if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
                error "patch: port $port has no buffer of its own"
            }
            set net [[[lindex $loads 0] findITerm Y] getNet]
        }
        $iterm connect $net
        patch_touch $net
    }
}

# the new scan flops into the chain of the nearest kept scan flop of the same clock, ahead of it,
# on that flop's scan enable
proc patch_chain {} {
    set flops [lmap inst $::patch_new_cells { if {![string match SDFH* [[$inst getMaster] getName]]} continue; set inst }]
    if {![llength $flops]} return
    set clock [clock_root [[lindex $flops 0] findITerm CLK]]
    set xs [lmap inst $flops { [$inst getBBox] xCenter }]
    set ys [lmap inst $flops { [$inst getBBox] yCenter }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $::patch_new_cells} continue
        if {[string match spare_* [$inst getName]] || [clock_root [$inst findITerm CLK]] ne $clock} continue
        lappend kept [list $inst [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]]
    }
    set next [patch_nearest $kept $x $y]
    set link [$next findITerm SI]
    set net [$link getNet]
    patch_touch $net
    foreach inst [lsort -command {apply {{a b} { expr {[[$a getBBox] xCenter] - [[$b getBBox] xCenter]} }}} $flops] {
        [$inst findITerm SI] connect $net
        [$inst findITerm SE] connect [[$next findITerm SE] getNet]
        patch_touch [[$next findITerm SE] getNet]
        set net [[$inst findITerm QN] getNet]
        patch_touch $net
    }
    $link disconnect
    $link connect $net
    puts [format "$::stage: %d new scan flops ahead of %s on %s" [llength $flops] [$next getName] $clock]
}

# a new clock gate's clock through a buffer beside the driver of its leaf, so that the kept leaf
# gains one pin and not the wire to the gate. The gate stays beside its flops: moved beside the
# leaf instead, it drove that wire itself and left its flops at 134 ps of clock slew at TT.
proc patch_buffer_gate_clocks {buffer_cell} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set buffers {}
    foreach inst $::patch_new_cells {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "patch: the clock of [$inst getName] has no driving cell" }
        set box [$driver getBBox]
        set pin [get_pins [string map {\[ \\[ \] \\]} "[$inst getName]/CLK"]]
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name eco_clkbuf \
            -net_name eco_clknet \
            -location [list [expr {double([$box xCenter]) / $units}] [expr {double([$box yCenter]) / $units}]]]
        set buffer [$block findInst [get_full_name $buffer]]
        if {$buffer eq "NULL"} { error "patch: no clock buffer inserted for [$inst getName]" }
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        lappend ::patch_new_cells $buffer
        lappend buffers $buffer
        patch_touch $net
        patch_touch [[$buffer findITerm Y] getNet]
    }
    return $buffers
}

# New loads that lie far from a kept driver get a buffer beside that driver. The release 1.0 net
# then keeps its 1.0 load but for one buffer pin, since a long new wire there slowed the 1.0 paths
# through it (fifo_clear to the FIFO's drop count lost 96 ps at SS).
proc patch_isolate_loads {distance buffer_cell} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set limit [expr {round($distance * $units)}]
    set buffers {}
    foreach name [lsort [dict keys $::patch_touched]] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm getInst] in $::patch_new_cells && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [$driver getInst] in $::patch_new_cells || ![llength $loads]} continue
        set box [[$driver getInst] getBBox]
        set far 0
        foreach iterm $loads {
            set load [[$iterm getInst] getBBox]
            if {abs([$load xCenter] - [$box xCenter]) + abs([$load yCenter] - [$box yCenter]) > $limit} { set far 1 }
        }
        if {!$far} continue

        set pins [lmap iterm $loads {
            get_pins [string map {\[ \\[ \] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }]
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name eco_isolate \
            -net_name eco_isolate \
            -location [list [expr {double([$box xCenter]) / $units}] [expr {double([$box yCenter]) / $units}]]]
        set inst [$block findInst [get_full_name $buffer]]
        if {$inst eq "NULL"} { error "patch: no buffer inserted on $name" }
        lappend ::patch_new_cells $inst
        lappend buffers $inst
        patch_touch [[$inst findITerm Y] getNet]
        patch_touch $net
    }
    puts [format "$::stage: %d buffers beside kept drivers for new loads beyond %.0f um" [llength $buffers] $distance]
    return $buffers
}

# the given cells legalized with every other cell locked
proc patch_legalize {insts} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $insts} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# the touched nets' wires taken off, for the incremental route to lay them again
proc patch_unroute {} {
    set block [ord::get_db_block]
    set count 0
    foreach name [dict keys $::patch_touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    return $count
}

# the named cells locked where they stand, so that a repair places its new cells around them; returns
# them for unlocking
proc lock_cells {names} {
    set block [ord::get_db_block]
    set locked {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

# the registers that the new cells reach through logic, with the kept cells whose pins the patch
# moved: what the patch changes, for the record of the stage
proc patch_reached_registers {} {
    set registers {}
    set seen {}
    set nets {}
    foreach inst $::patch_new_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master getType] ne "CORE"} {
                if {$inst ni $::patch_new_cells} { dict set registers [$inst getName] 1 }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return [lsort [dict keys $registers]]
}

# new cells of a repair named as the ECO's own
proc rename_new_cells {before prefix} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]] || ![string match CORE* [[$inst getMaster] getType]]} continue
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        $inst rename $prefix[$inst getName]
        incr count
    }
    return $count
}
