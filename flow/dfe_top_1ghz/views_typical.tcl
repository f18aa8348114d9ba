set corner typical
set tile_stage spares
set view_folder views
source flow/dfe_top_1ghz/tile_views.tcl
