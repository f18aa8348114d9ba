set stage eco
set design_def [file join [file dirname $::env(BUILD_DIR)] dfe_top/patch/dfe_top.def]
source flow/dfe_top_r1_2/setup.tcl
set block [ord::get_db_block]

# spare cells by kind, from the list that release 1.1 placed
set spare_pins {
    inverter {{A} Y} buffer {{A} Y} nand {{A B} Y} nor {{A B} Y}
    aoi {{A1 A2 B1 B2} Y} oai {{A1 A2 B1 B2} Y} mux {{A1 A2 B1 B2} Y} tie {{} L}
}
set free_spares {}
set channel [open doc/spares/dfe_top.txt]
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [llength $line] != 6} continue
    lassign $line group name master
    regexp {^spare_\d+_([a-z]+)} $name -> kind
    if {![dict exists $spare_pins $kind]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "eco: spare $name is not in the layout as $master" }
    dict lappend free_spares $kind $inst
}
close $channel

# Each gate of the logic patch becomes a network of spare cells, by function. Pins of the gate
# stand for its nets, and n1 and n2 for nets inside the network.
set networks {
    INV   {{inverter {A} Y}}
    BUF   {{buffer {A} Y}}
    NAND2 {{nand {A B} Y}}
    NOR2  {{nor {A B} Y}}
    AND2  {{nand {A B} n1} {inverter {n1} Y}}
    OR2   {{nor {A B} n1} {inverter {n1} Y}}
    AND3  {{nand {A B} n1} {inverter {C} n2} {nor {n1 n2} Y}}
    OR3   {{nor {A B} n1} {inverter {C} n2} {nand {n1 n2} Y}}
    AND4  {{nand {A B} n1} {nand {C D} n2} {nor {n1 n2} Y}}
    OR4   {{nor {A B} n1} {nor {C D} n2} {nand {n1 n2} Y}}
    NAND3 {{nand {A B} n1} {inverter {n1} n2} {nand {n2 C} Y}}
    NOR3  {{nor {A B} n1} {inverter {n1} n2} {nor {n2 C} Y}}
    AOI21 {{aoi {A1 A2 B B} Y}}
    OAI21 {{oai {A1 A2 B B} Y}}
    AOI22 {{aoi {A1 A2 B1 B2} Y}}
    OAI22 {{oai {A1 A2 B1 B2} Y}}
    AO21  {{mux {A1 A2 B B} Y}}
    AO22  {{mux {A1 A2 B1 B2} Y}}
    OA21  {{oai {A1 A2 B B} n1} {inverter {n1} Y}}
    OA22  {{oai {A1 A2 B1 B2} n1} {inverter {n1} Y}}
    XOR2  {{inverter {A} n1} {inverter {B} n2} {mux {A n2 n1 B} Y}}
    XNOR2 {{inverter {A} n1} {inverter {B} n2} {mux {A B n1 n2} Y}}
    TIELO {{tie {} L}}
    TIEHI {{tie {} n1} {inverter {n1} H}}
}

set touched {}
set moved_pins {}
set spares_used {}

proc eco_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: the layout has no net $name" }
    return $net
}

# a port's net feeds only the port's buffer, so new loads join the buffer's output
proc eco_load_net {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] eq "NULL"} { return [eco_find_net $name] }
    set loads [lmap iterm [[eco_find_net $name] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "eco: port $name has no buffer of its own"
    }
    set buffer [[lindex $loads 0] getInst]
    return [[$buffer findITerm Y] getNet]
}

proc eco_connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

# the mean place of the cells on a set of nets, each net weighed once
proc eco_center {nets} {
    set points {}
    foreach net $nets {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            lappend points [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
    if {![llength $points]} { error "eco: no placed cell on [lmap net $nets { $net getName }]" }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    return [list $x $y]
}

# the nearest free spare of a kind; a spare still has every input on its group's tie-low net and
# its output open
proc eco_take_spare {kind center} {
    lassign $center x y
    set best ""
    foreach inst [dict get $::free_spares $kind] {
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no free spare $kind" }
    dict set ::free_spares $kind [lsearch -all -inline -not -exact [dict get $::free_spares $kind] $best]
    set group [regsub {_[a-z]+_[0-9]+$} [$best getName] ""]
    foreach iterm [$best getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { error "eco: spare [$best getName] drives a net already" }
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && ($net eq "NULL" || [$net getName] ne "${group}_low")} {
            error "eco: spare [$best getName] has [[$iterm getMTerm] getName] off ${group}_low"
        }
    }
    return [list $best $best_distance]
}

# the commands of the logic patch
proc logic_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    odb::dbNet_create [ord::get_db_block] $name
}

proc logic_remove {name master} {
    error "eco: the patch removes $name ($master), which a change in the metal layers cannot do"
}

proc logic_pin {name pin old new} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: the layout has no cell $name" }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $old} { error "eco: $name/$pin is not on $old" }
    eco_connect $iterm [eco_find_net $new]
    lappend ::moved_pins "$name/$pin $old $new"
}

proc logic_cell {name master pins} {
    if {![regexp {^([A-Z]+[0-9]*)x} $master -> function] || ![dict exists $::networks $function]} {
        error "eco: no spare network for $name ($master)"
    }
    set nets {}
    foreach {pin net} $pins {
        dict set nets $pin [expr {$pin in {Y H L} ? [eco_find_net $net] : [eco_load_net $net]}]
    }
    set center [eco_center [lsort -unique [dict values $nets]]]
    foreach item [dict get $::networks $function] {
        lassign $item kind inputs output
        foreach inner [concat $inputs $output] {
            if {![dict exists $nets $inner]} { dict set nets $inner [logic_net ${name}_$inner] }
        }
        lassign [eco_take_spare $kind $center] spare distance
        lassign [dict get $::spare_pins $kind] input_pins output_pin
        foreach pin $input_pins input $inputs {
            eco_connect [$spare findITerm $pin] [dict get $nets $input]
        }
        eco_connect [$spare findITerm $output_pin] [dict get $nets $output]
        lappend ::spares_used [format "%-24s %-8s %-6s %-22s %6.1f um" [$spare getName] $kind $name $master [expr {$distance / 1000.0}]]
    }
}

source $build_dir/logic/patch.tcl

# every net whose pins changed loses its wires, and is routed again in the next stage
foreach name [dict keys $touched] {
    set net [eco_find_net $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set channel [open $build_dir/$stage/rerouted.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
set channel [open $build_dir/$stage/changes.txt w]
puts $channel "# spare cell, kind, patch gate, its master and the spare's distance from the gate's nets"
puts $channel [join $spares_used \n]
puts $channel "# pins of kept cells moved, from net to net"
puts $channel [join $moved_pins \n]
close $channel
puts "$stage: [llength $spares_used] spare cells used, [llength $moved_pins] pins of kept cells moved, [dict size $touched] nets to route again"
write_def $build_dir/$stage/$top.def
