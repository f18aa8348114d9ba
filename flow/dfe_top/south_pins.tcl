# tclsh flow/dfe_top/south_pins.tcl > flow/dfe_top/south_pins.txt

set lanes 56
set track 0.048
set track_offset 0.012
set pitch_tracks 9
set first_track 104

proc pin_order {bus bits_per_lane lanes middle} {
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {$lane == $lanes / 2} { lappend order {*}$middle }
        for {set bit 0} {$bit < $bits_per_lane} {incr bit} {
            lappend order "$bus\[[expr {$lane * $bits_per_lane + $bit}]\]"
        }
    }
    return $order
}

# the valid and ready sit in the middle of their bus, nearest to every register that they enable
set adc [pin_order adc_data 6 $lanes {adc_valid}]
set ldpc [pin_order ldpc_data 4 $lanes {ldpc_valid ldpc_ready}]

puts "# made by flow/dfe_top/south_pins.tcl"
puts "# south edge of dfe_top, west to east: port, corner it is measured from, distance in um, layer"

set index 0
foreach port $adc {
    set x [expr {$track_offset + ($first_track + $index * $pitch_tracks) * $track}]
    puts [format "%-16s west %8.3f M5" $port $x]
    incr index
}

# the decoder's group is measured from the east corner, so it keeps its place if the outline grows
set index [expr {[llength $ldpc] - 1}]
foreach port $ldpc {
    set x [expr {($first_track + $index * $pitch_tracks) * $track - $track_offset}]
    puts [format "%-16s east %8.3f M5" $port $x]
    incr index -1
}
