set stage floorplan
source flow/dfe_tile_1ghz/setup.tcl
set block [ord::get_db_block]

# outline: release 1.1's tile, 195 rows of 973 sites, which the grade keeps while its RTL is the
# tile's, so that the top keeps its outline and pins; the netlist's area with scan flops in place
# must then fill it to 58%, as the floorplan check holds
set utilization 0.58
set kept_rows 195
set kept_sites 973
set core_margin 1.08
set netlist_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set netlist_area [expr {$netlist_area + $area}]
    if {[regexp {^(DFFHQNx\d)(_.*)$} [$master getName] -> base suffix]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins $base]$suffix]
        set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
    }
}
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [expr {[$site_master getWidth] / 1e3}]
set row_height [expr {[$site_master getHeight] / 1e3}]
set rows $kept_rows
set sites $kept_sites
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_area [expr {$core_width * $core_height}]
set filled [expr {($netlist_area + $scan_area) / $core_area}]
puts [format "floorplan: %d rows of %d sites, core %.2f um2, die %.2f x %.2f um, %.1f%% of the core" \
    $rows $sites $core_area $die_width $die_height [expr {100 * $filled}]]
if {abs($filled - $utilization) > 0.005} {
    error [format "the netlist fills %.2f%% of release 1.1's core, outside 58%% +- 0.5" [expr {100 * $filled}]]
}

# pins
# ring pins face each other at the same heights, so that the neighbours' wires run straight across the
# channels; west and east swap in the mirrored north row, the heights stay
proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}
proc place_along {names edge layer from to} {
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1e3}]
    set length 0.2
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 $along]; set size [list $length $width] }
            east  { set location [list $::die_width $along]; set size [list $length $width] }
            south { set location [list $along 0]; set size [list $width $length] }
            north { set location [list $along $::die_height]; set size [list $width $length] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

set ring_in [linsert [port_names nbr_in*] [expr {[llength [port_names nbr_in*]] / 2}] carry_in]
set ring_out [linsert [port_names nbr_out*] [expr {[llength [port_names nbr_out*]] / 2}] carry_out]
place_along $ring_in west $pin_layer_horizontal $core_margin [expr {$die_height - $core_margin}]
place_along $ring_out east $pin_layer_horizontal $core_margin [expr {$die_height - $core_margin}]

# south edge: samples and coefficients west of the clock, results east of it, in lane order
set middle [expr {$die_width / 2}]
set south_west [concat [port_names smp_data*] smp_valid [port_names coef_ffe*] [port_names coef_c*] [port_names coef_amp*] \
    [port_names rel_shift*] rst_n scan_en [port_names scan_in*]]
set south_east [concat [port_names corr_ffe*] [port_names corr_c*] [port_names corr_amp*] corr_valid \
    [port_names dec_data*] dec_valid [port_names scan_out*]]
place_along $south_west south $pin_layer_vertical $core_margin [expr {$middle - 0.5}]
place_along clk_dsp south $pin_layer_vertical [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_along $south_east south $pin_layer_vertical [expr {$middle + 0.5}] [expr {$die_width - $core_margin}]

# north edge: equalized samples to the capture buffer
place_along [concat [port_names cap_data*] cap_valid] north $pin_layer_vertical $core_margin \
    [expr {$die_width - $core_margin}]

# scan flops in place of the plain ones
# The swap replaces each flop by a new instance of the same name, so the carry flops' maximum delay,
# which names them, is taken off first. Every later stage reads the constraints again.
unset_path_exceptions -from [get_cells {carry_candidate*}] -to [get_ports carry_out]
set scan_flops [swap_scan_flops $scan_twins scan_en]
puts "floorplan: $scan_flops flops swapped for scan flops"

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# power grid: rails on M1 and M2, straps on M5 and M6, block pins on the M6 straps
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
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
check_supplies

# figures for the floorplan check
set record [open $build_dir/floorplan/figures.json w]
puts $record [format {{"utilization_target": %.3f, "netlist_area_um2": %.3f, "scan_area_um2": %.3f,
 "core_area_um2": %.3f, "core_margin_um": %.3f, "rows": %d, "sites": %d, "scan_flops": %d,
 "signal_layers": "%s", "clock_layers": "%s"}} $utilization $netlist_area $scan_area $core_area \
    $core_margin $rows $sites $scan_flops $signal_layers $clock_layers]
close $record

save_stage floorplan
