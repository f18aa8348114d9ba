source flow/common.tcl
source flow/dfe_top/libraries.tcl

set build_dir $::env(BUILD_DIR)
set views $build_dir/views
set tile_build [file dirname $build_dir]/dfe_tile
file mkdir $views

# the views' constraints are the tile's own, without set_driving_cell, whose cell the timing
# model would count into every arc, and without derates, which the top applies to the model
set sdc $views/dfe_tile_views.sdc

foreach lib [corner_libraries [dict get {slow SS typical TT fast FF} $corner]] { read_liberty $lib }

set placed [lindex [glob -nocomplain $tile_build/clock/dfe_tile.odb $tile_build/place/dfe_tile.odb] 0]
if {$placed ne ""} {
    set source "the tile's [file tail [file dirname $placed]] stage"
    read_db $placed
    read_sdc $sdc
    source $platform/setRC.tcl
    # a tile placed without its clock tree gets one in this session, unsaved, so that the model has
    # a tree's latency and clock edges, not those of one unbuffered net
    if {![llength [get_cells -quiet clkbuf_*]]} {
        append source ", with a clock tree of this session"
        set_wire_rc -clock -layer M5
        clock_tree_synthesis
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    # until the tile is placed: its synthesized netlist in a near-square outline at 58 %,
    # with pins on the architecture's edges, placed and given a clock tree here
    set source "the synthesized tile"
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_verilog $tile_build/synth/dfe_tile.v
    link_design dfe_tile
    read_sdc $sdc
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells

    set utilization 0.58
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
    set site_width [expr {[$site_master getWidth] / 1e3}]
    set row_height [expr {[$site_master getHeight] / 1e3}]
    set rows [expr {int(ceil(sqrt($cell_area / $utilization) / $row_height))}]
    set sites [expr {int(ceil($cell_area / $utilization / ($rows * $row_height) / $site_width))}]
    set margin 1.08
    set core_width [expr {$sites * $site_width}]
    set core_height [expr {$rows * $row_height}]
    initialize_floorplan -site $site \
        -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
        -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    source $platform/openRoad/make_tracks.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

    # grid with the tile's M6 straps as pins
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name tile -voltage_domains CORE -pins M6
    add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid tile -layers {M1 M2}
    add_pdn_connect -grid tile -layers {M2 M5}
    add_pdn_connect -grid tile -layers {M5 M6}
    pdngen

    # ring pins west and east at the same heights, carry in the middle; buses south, capture north
    set die [[ord::get_db_block] getDieArea]
    set width [expr {[$die xMax] / 1e3}]
    set height [expr {[$die yMax] / 1e3}]
    set ring_bits [llength [get_ports {nbr_in[*]}]]
    set pitch [expr {0.048 * floor(($height - 2.16) / ($ring_bits + 1) / 0.048)}]
    set first [expr {($height - $pitch * $ring_bits) / 2}]
    for {set slot 0} {$slot <= $ring_bits} {incr slot} {
        set y [expr {$first + $slot * $pitch}]
        set bit [expr {$slot < $ring_bits / 2 ? $slot : $slot - 1}]
        if {$slot == $ring_bits / 2} {
            set west carry_in
            set east carry_out
        } else {
            set west "nbr_in\[$bit\]"
            set east "nbr_out\[$bit\]"
        }
        place_pin -pin_name $west -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
        place_pin -pin_name $east -layer $pin_layer_horizontal -location [list $width $y] -force_to_die_boundary
    }
    set_io_pin_constraint -pin_names [get_ports {cap_data[*] cap_valid}] -region top:*
    set_io_pin_constraint -pin_names [get_ports {clk_dsp rst_n scan_en scan_in[*] scan_out[*] smp_data[*] smp_valid
        coef_ffe[*] coef_c[*] coef_amp[*] rel_shift[*] corr_ffe[*] corr_c[*] corr_amp[*] corr_valid dec_data[*]
        dec_valid}] -region bottom:*
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

    global_placement -timing_driven -density 0.65
    estimate_parasitics -placement
    repair_design
    detailed_placement
    set_wire_rc -clock -layer M5
    clock_tree_synthesis
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    repair_timing -setup
    detailed_placement
    estimate_parasitics -placement
}

# views
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/dfe_tile.lef
}
write_timing_model -library_name dfe_tile_$corner $views/dfe_tile_$corner.lib
set die [[ord::get_db_block] getDieArea]
puts [format "views_%s: from %s, %.3f x %.3f um" $corner $source [expr {[$die dx] / 1e3}] [expr {[$die dy] / 1e3}]]
