# Picture of the spare-cell groups

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT_DEF)

# Show cells and macros without wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# Highlight every spare cell
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 1
        incr spares
    }
}
if {$spares == 0} {
    error "no spare_* cells in $::env(LAYOUT_DEF)"
}
puts "Highlighted $spares spare cells"

# Give the whole die, since the offscreen view has no size of its own
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width 2000 $::env(IMAGE)
