# the shift mode beside the functional one, a scene shift_CORNER at each corner of the session
proc read_shift_mode {sdc libraries} {
    set_mode shift
    dict for {corner files} $libraries {
        define_scene shift_$corner -mode shift -liberty $files
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_mode func
}

# worst setup and hold slack of each scene, by mode and corner, and the pins over a slew,
# capacitance or fanout limit
proc eco_figures {} {
    set figures {}
    foreach mode [lmap mode [get_modes] { get_name $mode }] {
        foreach scene [lmap scene [get_scenes -modes $mode] { get_name $scene }] {
            set corner [string map [list ${mode}_ ""] $scene]
            dict set figures "$mode $corner" [list [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
        }
    }
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + [sta::max_fanout_violation_count]}]
    return [list $figures $limits]
}

# whether a scene misses setup or hold, or a pin a limit
proc eco_violations {figures} {
    lassign $figures slacks limits
    dict for {scene slack} $slacks {
        if {min([lindex $slack 0], [lindex $slack 1]) < 0} { return 1 }
    }
    expr {$limits > 0}
}

# one line for the make log, with setup and hold in ps for each scene
proc report_eco_figures {label figures} {
    lassign $figures slacks limits
    set items [lmap {scene slack} $slacks {
        format "%s %+.1f/%+.1f" $scene {*}$slack
    }]
    puts "$::stage: $label, setup/hold [join $items {, }] ps; $limits pins over a limit"
}

# every placed cell, fillers left out, with its master and place
proc cell_masters {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    }
    return $cells
}

# lists every cell that the repair added, resized or removed, and counts the others that it moved
proc report_cell_changes {before after} {
    set counts {added 0 resized 0 moved 0 removed 0}
    dict for {name cell} $after {
        lassign $cell master x y
        if {![dict exists $before $name]} {
            puts "  added $name $master"
            dict incr counts added
            continue
        }
        lassign [dict get $before $name] old_master old_x old_y
        if {$master ne $old_master} {
            puts "  resized $name $old_master to $master"
            dict incr counts resized
        } elseif {$x != $old_x || $y != $old_y} {
            dict incr counts moved
        }
    }
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            puts "  removed $name [lindex $cell 0]"
            dict incr counts removed
        }
    }
    puts [format "$::stage: %d cells added, %d resized, %d removed; %d others moved" [dict get $counts added] \
        [dict get $counts resized] [dict get $counts removed] [dict get $counts moved]]
}
