# the placed layout with its straps and pins (M4 west and east, M5 south and north), and the
# estimated congestion
source flow/common.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(BUILD_DIR)/$::env(STAGE)/$::env(TOP).def

gui::show {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/M4" visible true
    gui::set_display_controls "Layers/M5" visible true
    gui::set_display_controls "Layers/M6" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 560 $::env(PICTURE)

    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    save_image -width 560 [file rootname $::env(PICTURE)]_congestion.png
} false
