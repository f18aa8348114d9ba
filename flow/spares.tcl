# spare cells for later metal-only changes
# A group holds what small fixes use most: inverters and buffers for polarity and drive, NAND2 and
# NOR2 for gating, an AOI22 and an OAI22 for a term of two products or sums, an AO22 as a 2:1 mux
# (the kit has no mux cell; the AO22 with one of the inverters selects), and a scan flop for a state
# bit. Every input is tied low by the group's own tie cell, so that a fix lifts only the pins it
# uses off the tie net, and every output is left open.
set spare_group {
    inverter INVx2 inverter INVx2 buffer BUFx2 buffer BUFx4 nand NAND2x1 nand NAND2x1 nor NOR2x1 nor NOR2x1
    aoi AOI22x1 oai OAI22x1 mux AO22x1 flop SDFHx1
}

# one group, named spare_NN_*, with every cell at the point (x, y) in DBU, for legalization to spread
proc add_spare_group {index x y flavour} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix [format "spare_%02d" $index]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$flavour] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    set counts {}
    foreach {kind cell} $::spare_group {
        dict incr counts $kind
        set name ${prefix}_${kind}_[dict get $counts $kind]
        set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$flavour] $name]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} { $iterm connect $low }
        }
        lappend cells $inst
    }
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $cells
}

# Spare groups at the anchors ({x y} in um), legalized into the free sites nearest each anchor while
# every other cell stays where it is, and routed without touching the other nets. Fillers give way
# first and come back after. The spares are dont_touch once wired, so that no repair removes them.
proc place_spare_groups {anchors flavour fillers} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    remove_fillers
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend placed $inst
        }
    }

    global_route -start_incremental
    set spares {}
    set index 0
    foreach anchor $anchors {
        lassign $anchor x y
        lappend spares {*}[add_spare_group $index [expr {round($x * $units)}] [expr {round($y * $units)}] $flavour]
        incr index
    }
    global_connect
    detailed_placement
    foreach inst $placed { $inst setPlacementStatus PLACED }
    foreach net [clock_spare_flops $spares] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route
    filler_placement $fillers
    global_connect

    foreach inst $spares { set_dont_touch [get_cells [$inst getName]] }
    puts [format "$::stage: %d spare cells in %d groups" [llength $spares] [llength $anchors]]
    return $spares
}

# Each spare flop is clocked by the nearest leaf of the clock tree that clocks flops itself, so that
# it is a timed sink of its clock at the arrival of the flops around it, and a fix has only to lift
# its D off the tie. (A leaf that feeds only clock gates arrives a subtree earlier.) Returns the leaf
# nets, whose wires are to be routed again.
proc clock_spare_flops {spares} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]] || ![clocks_flops [[$inst findITerm Y] getNet]]} continue
        set box [$inst getBBox]
        lappend leaves [list [[$inst findITerm Y] getNet] [$box xCenter] [$box yCenter]]
    }
    if {![llength $leaves]} { error "no leaf of a clock tree" }
    set nets {}
    foreach inst $spares {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} continue
        set box [$inst getBBox]
        set nearest {}
        foreach leaf $leaves {
            lassign $leaf net x y
            set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $net $distance] }
        }
        set net [lindex $nearest 0]
        $clock disconnect
        $clock connect $net
        lappend nets $net
    }
    return [lsort -unique $nets]
}

# whether a net reaches the clock pin of a flop
proc clocks_flops {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]
            && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# anchors spread evenly over a box (um): columns by rows, each at the centre of its cell
proc spare_grid {x0 y0 x1 y1 columns rows} {
    set anchors {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend anchors [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
                [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
        }
    }
    return $anchors
}

# anchors among the cells whose names match any of the patterns: the cells sorted along x and cut
# into equal slices, one anchor at each slice's median place
proc spare_anchors {patterns count} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set places {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![llength [lmap pattern $patterns { if {![string match $pattern $name]} continue; set pattern }]]} continue
        set box [$inst getBBox]
        lappend places [list [expr {double([$box xCenter]) / $units}] [expr {double([$box yCenter]) / $units}]]
    }
    if {[llength $places] < $count} { error "only [llength $places] cells match $patterns" }
    set places [lsort -real -index 0 $places]
    set anchors {}
    for {set slice 0} {$slice < $count} {incr slice} {
        set members [lrange $places [expr {$slice * [llength $places] / $count}] \
            [expr {($slice + 1) * [llength $places] / $count - 1}]]
        set middle [expr {[llength $members] / 2}]
        lappend anchors [list [lindex $members $middle 0] [lindex [lsort -real -index 1 $members] $middle 1]]
    }
    return $anchors
}
