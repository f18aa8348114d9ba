set stage place
set previous_stage floorplan
source flow/dfe_top_r3_0/setup.tcl
source flow/dfe_top_r3_0/reports.tcl
source flow/dfe_top/scan.tcl
set density 0.50

# channels between the tiles
# The ring, the north row's buses and the hold cells at the tiles' pins need the channels' tracks,
# so global placement fills at most a third of each channel with the top's own logic. A channel
# lies between two tiles side by side or one above the other, less than 12 um apart. The
# blockages go before legalization, whose check would take them for hard ones over the taps.
set channels {}
set block [ord::get_db_block]
set tiles [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dfe_tile"} continue
    $inst getBBox
}]
foreach box $tiles {
    foreach other $tiles {
        set gap_x [expr {[$other xMin] - [$box xMax]}]
        set gap_y [expr {[$other yMin] - [$box yMax]}]
        set beside [expr {$gap_x > 0 && $gap_x < 12000 && abs([$other yMin] - [$box yMin]) < 1000}]
        set above [expr {$gap_y > 0 && $gap_y < 12000 && abs([$other xMin] - [$box xMin]) < 1000}]
        if {$beside} {
            set channel [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$other xMin] [$box yMax]]
        } elseif {$above} {
            set channel [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [$other yMin]]
        } else {
            continue
        }
        $channel setMaxDensity 33
        lappend channels $channel
    }
}

# a first placement without timing, only to find where the flops sit
global_placement -skip_io -density $density

# chains 8 to 10 on clk_dsp and 11 on pclk; chains 0 to 7 run through the tiles as the RTL joins them
set chained [stitch_top_chains {clk_dsp {8 9 10} pclk {11}} BUFx2_ASAP7_75t_L]
remove_unloaded_cells
global_connect
puts "place: $chained scan flops in 4 chains"
price_workload_power 1

# ports
# A plain buffer at each input: the hold cells freed in setup are the smallest buffers. Each output
# gets a buffer as strong as the neighbours' own driver, which the repairs keep, since repairs that
# price power had shrunk them to hold cells with 214 ps edges at 11.5 fF.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L
set output_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "BUFx4_ASAP7_75t_L"} {
        error "output [$bterm getName] has no buffer of its own"
    }
    lappend output_buffers [list [$driver getInst] $bterm]
}
set_dont_touch [get_cells [lmap entry $output_buffers { [lindex $entry 0] getName }]]
puts "place: [llength $output_buffers] output buffers held at BUFx4"

# global placement
global_placement -timing_driven -routability_driven -density $density
foreach channel $channels { odb::dbBlockage_destroy $channel }

# output buffers at their pins
# Placed by their loads alone, some stood over 100 um from their pins. Each moves to the core's row
# beside its pin, and stays there once legal.
set core [$block getCoreArea]
foreach entry $output_buffers {
    lassign $entry inst bterm
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xCenter] - [$master getWidth] / 2))}]
    if {[$pin yCenter] < [$core yMin]} {
        set y [$core yMin]
    } elseif {[$pin yCenter] > [$core yMax]} {
        set y [expr {[$core yMax] - [$master getHeight]}]
    } else {
        error "output [$bterm getName] is on no edge that the buffers serve"
    }
    $inst setLocation $x $y
}
detailed_placement
foreach entry $output_buffers {
    lassign $entry inst bterm
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
    if {$distance > 10000} { error "the buffer of output [$bterm getName] stands [expr {$distance / 1000.0}] um from its pin" }
    $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

# electrical repair
repair_design
detailed_placement
check_placement

# setup repair on ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

write_db $build_dir/place/$top.odb
write_def $build_dir/place/$top.def
estimate_parasitics -placement
stage_reports place
