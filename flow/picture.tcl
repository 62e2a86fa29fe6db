# Picture of a layout

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT_DEF)

# Show cells, macros and signal pins
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/met2" visible true
gui::set_display_controls "Layers/met3" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# Give the whole die, since the offscreen view has no size of its own
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width 1500 $::env(IMAGE)
