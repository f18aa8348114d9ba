add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps
# The chip's bumps stand over the die in an array of 43.2 um pitch, centred, with VDD and VSS
# alternating along rows and columns, and 16 um pads. Sign-off feeds the grid at these bumps.
set bump_pitch 43.2
set bump_pad 16.0
set bump_columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
set x_bump [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set y_bump [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
puts [format "floorplan: %d x %d bumps at %.1f um from (%.3f, %.3f)" $bump_columns $bump_rows $bump_pitch $x_bump $y_bump]

# top grid
# M8 and M9 carry the supply over the whole die in straps of 1.6 um, VDD and VSS alternating
# 2.7 um apart, so that every bump's pad covers three straps of its own net. M7 takes it down to
# the rails and to the tiles' M6 pins.
set m9_offset [expr {fmod($x_bump - 1.35 - $edge, 5.4)}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 5.4 -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# the default cut array of V8 breaks the wire rules
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
# vias at the default V6 pitch stand 34 nm apart, under the deck's 45
define_pdn_grid -macro -cells dfe_tile -name tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs
# their supply pins are M4 bars across the macro, which M5, M6 and M7 straps lift to the M8 straps
define_pdn_grid -macro -cells fakeram_256x64 -name sram -voltage_domains CORE -halo {1.08 0.27}
add_pdn_stripe -grid sram -layer M5 -width 0.408 -spacing 0.12 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid sram -layer M6 -width 0.544 -spacing 0.128 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 0.54
add_pdn_connect -grid sram -layers {M7 M8}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
