# hand-off views of release 3.0's final top, one corner a session: with several loaded, the fast and
# typical timing models would get the slow clock-to-output
source flow/common.tcl
source flow/dfe_top/libraries.tcl

set build_dir $::env(BUILD_DIR)
set layout $::env(HANDOFF30_LAYOUT)
set views $build_dir/views
set handoff $build_dir/handoff
file mkdir $handoff

foreach lib [corner_libraries [dict get {slow SS typical TT fast FF} $corner]] { read_liberty $lib }
read_liberty $views/dfe_tile_$corner.lib

# the SRAM's only view is the typical one, which the slow and fast sessions read under a corner's name
if {$corner eq "typical"} {
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
} else {
    read_liberty $views/fakeram_256x64_$corner.lib
}
read_db $layout/dfe_top.odb

# release 3.0's functional constraints without set_driving_cell, whose cell the timing model would
# count into every arc, and without derates, which the user applies to the model
read_sdc $handoff/dfe_top_views.sdc
set_propagated_clock [all_clocks]
read_spef $layout/dfe_top.spef

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/dfe_top.lef
    write_verilog $handoff/dfe_top_only.v
}
write_timing_model -library_name dfe_top_$corner $handoff/dfe_top_$corner.lib

# the model's area is its cells' sum; the chip's floorplan needs the macro's outline
set die [[ord::get_db_block] getDieArea]
set channel [open $handoff/dfe_top_$corner.lib]
set text [read $channel]
close $channel
if {[regsub -all {(\n\s*area\s*:\s*)[0-9.]+;} $text [format {\1%.3f;} [expr {[$die dx] * [$die dy] / 1e6}]] text] != 1} {
    error "the timing model names no single area to set"
}
set channel [open $handoff/dfe_top_$corner.lib w]
puts -nonewline $channel $text
close $channel
puts [format "handoff_%s: from %s, %.3f x %.3f um" $corner $layout [expr {[$die dx] / 1e3}] [expr {[$die dy] / 1e3}]]
