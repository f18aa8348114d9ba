# the clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# chains of the top's own scan flops, one set for each clock, cut by place into strips; in a strip
# the flops behind one clock gate follow each other, so that neighbours in a chain share a branch of
# the tree and need few hold cells, and the gates' groups run up the strip; a chain never ends on a
# synchronizer's first stage, whose output would then reach a port unsynchronized
proc stitch_top_chains {plan out_buffer} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        dict lappend flops [clock_root [$inst findITerm CLK]] [list $inst [$box xCenter] [$box yCenter]]
    }
    set total 0
    foreach {clock chains} $plan {
        set domain [lsort -integer -index 1 [dict get $flops $clock]]
        set count [llength $domain]
        incr total $count
        foreach chain $chains {
            set index [lsearch $chains $chain]
            set strip [lrange $domain [expr {$index * $count / [llength $chains]}] \
                [expr {($index + 1) * $count / [llength $chains] - 1}]]
            set groups {}
            foreach flop $strip {
                dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
            }
            set ranked {}
            dict for {net members} $groups {
                set y [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex $flop 2 }]] / [llength $members]}]
                lappend ranked [list $y [lsort -integer -index 2 $members]]
            }
            set order [concat {*}[lmap group [lsort -real -index 0 $ranked] { lindex $group 1 }]]
            if {[string match *stage1* [[lindex $order end 0] getName]]} {
                set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
            }

            set in [$block findBTerm "scan_in\[$chain\]"]
            set net [$in getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_in\[$chain\]"]
                $in connect $net
            }
            foreach flop $order {
                set inst [lindex $flop 0]
                [$inst findITerm SI] connect $net
                set net [[$inst findITerm QN] getNet]
            }

            # the RTL ties the scan output low: the tie gives way to a buffer from the chain's end
            set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
            foreach iterm [$out getITerms] {
                if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
            }
            set last [odb::dbInst_create $block [[ord::get_db] findMaster $out_buffer] "scan_out_buffer_$chain"]
            [$last findITerm A] connect $net
            [$last findITerm Y] connect $out
            puts [format "place: chain %d on %s, %d flops" $chain $clock [llength $order]]
        }
    }
    return $total
}
