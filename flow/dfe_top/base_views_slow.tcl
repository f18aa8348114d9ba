set corner slow
set tile_stage eco
set view_folder base_views
source flow/dfe_top/tile_views.tcl
