source flow/common.tcl

set build_dir $::env(BUILD_DIR)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $build_dir/views/dfe_tile.lef
read_def $build_dir/$::env(STAGE)/dfe_top.def

# cells, macros, pins and signal wires; the supply straps and the clock tree would hide the
# floorplan at this size
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Clock false} \
    -display_option {{Misc/Detailed view} true} -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE)
