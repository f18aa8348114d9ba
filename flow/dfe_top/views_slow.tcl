set corner slow
source flow/dfe_top/tile_views.tcl
