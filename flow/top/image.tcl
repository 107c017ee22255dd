source flow/platform.tcl
read_platform_lefs
read_lef $env(BANK_LEF)
read_def build/texture_cache/place/place.def

# Cells are far below a pixel at this scale, so the picture shows the placement density
# over the bank outlines, without the grid and the taps.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::fit

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -width 1200 doc/images/texture_cache_placed.png
exit
