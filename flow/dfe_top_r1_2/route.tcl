# The router rips up and moves wires near the nets that it routes, the clock tree's too, whatever
# their wire type, so this scratch session holds every other net's wires as special wiring, which
# it leaves alone, and routes only the nets of the list. Their wiring goes back into the patched
# DEF in the next step. The session reads the DEF, since the database crashes the conversion.
set stage route
set design_def $::env(BUILD_DIR)/eco/dfe_top.def
source flow/dfe_top_r1_2/setup.tcl
set block [ord::get_db_block]

set channel [open $build_dir/eco/rerouted.txt]
set routed [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
foreach name $routed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} { error "$stage: $name is not an unrouted net of the layout" }
}

# held nets: each wire shape and via becomes a box of the net's special wiring
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "$stage: $held nets held, [llength $routed] to route"

global_route -congestion_report_file $build_dir/$stage/congestion.rpt
detailed_route -output_drc $build_dir/$stage/violations.rpt
write_def $build_dir/$stage/$top.def
