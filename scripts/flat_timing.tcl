# Flat timing of the routed top with every tile's routed netlist and parasitics, for one mode and
# one corner, under the mode's constraints SDC and the top's library setup LIBRARIES. The worst
# setup and hold slack of each clock go to REPORT as lines "slack MODE CORNER KIND CLOCK PS", then
# the worst paths; a slack below MARGIN (0 ps unless set) or a clock without paths ends the run with
# an error. Both corners take the flow's single extraction.
source flow/common.tcl
source $::env(LIBRARIES)
set mode $::env(MODE)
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

# constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# worst slack at each clock's captures, over every path group
set report [open $::env(REPORT) w]
set missed {}
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0}]
foreach clock {clk_dsp pclk} {
    foreach {kind side} {setup max hold min} {
        set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -to [get_clocks $clock]]
        if {![llength $paths]} { error "no $kind path ends at $clock in $mode at $corner" }
        set slack [get_property [lindex $paths 0] slack]
        puts $report [format "slack %s %s %s %s %.1f" $mode $corner $kind $clock $slack]
        if {$slack < $margin} { lappend missed "$kind at $clock" }
    }
}
close $report
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(REPORT)
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(REPORT)
if {[llength $missed]} { error "flat timing misses [join $missed {, }] in $mode at $corner" }
