set stage floorplan
source flow/dfe_top_r3_0/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set site_master [[lindex [$db getLibs] 0] findSite $site]
set site_width [expr {[$site_master getWidth] / 1e3}]
set row [expr {[$site_master getHeight] / 1e3}]

proc on_grid {value step} {
    expr {$step * ceil($value / $step - 1e-6)}
}

# sizes
set tile_master [$db findMaster dfe_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set sram_master [$db findMaster fakeram_256x64]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# strips, channels and margins
set edge 1.080
set south_strip 19.980
set north_strip 19.980
set column_channel 5.994
set row_channel 9.990
set west_margin 10.800
set east_margin 10.800
set sram_gap 4.320
set sram_stack_gap 0.540

# outline
# the die width is a whole number of sites and of M5 tracks, so the LDPC pins, measured from the
# east corner, stay on track
set array_width [expr {4 * $tile_width + 3 * $column_channel}]
set x_capture_outer $edge
set x_capture_inner [expr {$x_capture_outer + $sram_width + $sram_gap}]
set x_array [on_grid [expr {$x_capture_inner + $sram_width + $west_margin}] $site_width]
set x_fifo_inner [on_grid [expr {$x_array + $array_width + $east_margin}] $site_width]
set x_fifo_outer [expr {$x_fifo_inner + $sram_width + $sram_gap}]
set die_width [on_grid [expr {$x_fifo_outer + $sram_width + $edge}] 0.432]
set y_south_row [on_grid $south_strip $row]
set y_north_row [on_grid [expr {$y_south_row + $tile_height + $row_channel}] $row]
set die_height [on_grid [expr {$y_north_row + $tile_height + $north_strip}] $row]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge $edge [expr {$die_width - $edge}] [expr {$die_height - $edge}]] \
    -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "floorplan: outline %.3f x %.3f um, ratio %.2f, tiles %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $tile_width $tile_height]

# tiles
# the ring runs east along the south row and back west along the north row, whose tiles are
# mirrored so that carry and neighbour pins face each other at the east and west turns
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dfe_tile"} continue
    regexp {tile\D*(\d+)} [$inst getName] -> index
    if {$index < 4} {
        set x [expr {$x_array + $index * ($tile_width + $column_channel)}]
        place_macro -macro_name [$inst getName] -location [list $x $y_south_row] -orientation R0
    } else {
        set column [expr {7 - $index}]
        set x [expr {$x_array + $column * ($tile_width + $column_channel)}]
        place_macro -macro_name [$inst getName] -location [list $x $y_north_row] -orientation MY
    }
    $inst setPlacementStatus FIRM
}

# SRAMs
# the FIFO stands east by the LDPC pins with its pins facing west, the capture buffer west of
# the ring and wrap registers with its pins facing east; each column keeps a gap for its pins' hold cells.
# Macros in a column stand two rows apart: abutting, the upper one's lowest pin (rd_out[0], 48 nm
# above its edge) can be reached only by a wire too close to the lower one's M4 obstruction.
set sram_pitch [expr {$sram_height + $sram_stack_gap}]
set fifo {}
set capture {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {[string match -nocase *fifo* [$inst getName]]} {
        lappend fifo [$inst getName]
    } else {
        lappend capture [$inst getName]
    }
}
set fifo [lsort -dictionary $fifo]
set capture [lsort -dictionary $capture]

set y_fifo $y_south_row
set fifo_places [list \
    [list $x_fifo_inner $y_fifo] \
    [list $x_fifo_inner [expr {$y_fifo + $sram_pitch}]] \
    [list $x_fifo_outer $y_fifo] \
    [list $x_fifo_outer [expr {$y_fifo + $sram_pitch}]]]
foreach name $fifo place [lrange $fifo_places 0 [llength $fifo]-1] {
    place_macro -macro_name $name -location $place -orientation R0
}

# the south row's capture samples arrive along the channel between the rows, the north row's along the north strip
set core_top [expr {$die_height - $edge}]
set capture_height [expr {3 * $sram_height + 2 * $sram_stack_gap}]
set y_capture [expr {min(max($y_south_row, $y_north_row + $tile_height - $capture_height), $core_top - $capture_height)}]
set capture_places [list \
    [list $x_capture_inner $y_capture] \
    [list $x_capture_inner [expr {$y_capture + $sram_pitch}]] \
    [list $x_capture_inner [expr {$y_capture + 2 * $sram_pitch}]] \
    [list $x_capture_outer [expr {$y_capture + $sram_pitch}]] \
    [list $x_capture_outer [expr {$y_capture + 2 * $sram_pitch}]]]
foreach name $capture place [lrange $capture_places 0 [llength $capture]-1] {
    place_macro -macro_name $name -location $place -orientation MY
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ring register
# it stands beside tile 0's carry_in, so that the return wire from tile 7 is driven by the tile's
# strong carry_out and not by the register
set tile0 [$block findInst u_tile0]
set x1 [[$tile0 getBBox] xMin]
set x0 [expr {$x1 - int($west_margin * 1000)}]
set carry_in [[[$tile0 findITerm carry_in] getBBox] yCenter]
set ring_region [odb::dbRegion_create $block ring]
odb::dbBox_create $ring_region $x0 [expr {$carry_in - 2700}] $x1 [expr {$carry_in + 2700}]
set ring_group [odb::dbGroup_create $ring_region ring]
foreach inst [$block getInsts] {
    if {[string match u_ring.ring* [$inst getName]] || [string match u_ring.u_ring_gate.* [$inst getName]]} {
        $ring_group addInst $inst
    }
}
puts "floorplan: region ring holds [llength [$ring_group getInsts]] cells"

# pins
# every pin keeps release 1.2's layer and place, so that the grade drops in for it
set pin_file [open flow/dfe_top_r3_0/pins.csv]
set pins 0
while {[gets $pin_file line] >= 0} {
    if {[string match "#*" $line] || [string match "name,*" $line]} continue
    lassign [split $line ,] port direction side layer x y
    if {$port in {VDD VSS}} continue
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    incr pins
}
close $pin_file
if {$pins != [llength [get_ports *]]} { error "$pins pins placed of [llength [get_ports *]] ports" }
puts "floorplan: $pins pins at release 1.2's places"

# scan flops in place of the plain ones
# The swap replaces each flop by a new instance of the same name, so the ring's bounds, which name
# the ring register, are taken off first. Every later stage reads the constraints again.
unset_path_exceptions -from [get_cells {u_ring.ring$*}]
set scan_flops [swap_scan_flops $scan_twins scan_en]
puts "floorplan: $scan_flops flops swapped for scan flops"

# rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 0.54

source flow/dfe_top/power.tcl
check_supplies

write_db $build_dir/floorplan/$top.odb
write_def $build_dir/floorplan/$top.def
