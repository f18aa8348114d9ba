add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# M8 and M9 carry the supply over the whole die; M7 brings it down to the rails and to the tiles' M6 pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 21.6 -offset 4.32
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 21.6 -offset 4.32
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
# their supply pins are M4 bars across the macro, which M5 and M6 straps lift to the M7 straps
define_pdn_grid -macro -cells fakeram_256x64 -name sram -voltage_domains CORE -halo {1.08 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
