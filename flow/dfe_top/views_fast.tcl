set corner fast
source flow/dfe_top/tile_views.tcl
