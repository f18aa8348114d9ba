set corner typical
source flow/dfe_top/tile_views.tcl
