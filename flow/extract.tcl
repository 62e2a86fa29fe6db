# Hand-off parasitics of one corner

set corner $::env(EXTRACT_CORNER)
set layout $::env(EXTRACT_LAYOUT)
set spef $::env(EXTRACT_SPEF)
set rc [dict get {slow max typical nom fast min} $corner]

# Read the routed layout
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $layout

# Take the resistance of each cut layer from the kit's technology LEF
# The platform's technology LEF, which the layout is read with, gives the cut
# layers no resistance. The sign-off sets the kit's, so the hand-off does too.
set kit_lef [open $::env(KIT_TECH_LEF)]
set cut_resistance [dict create]
set layer ""
set type ""
foreach line [split [read $kit_lef] \n] {
    regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer
    regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type
    if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        dict set cut_resistance $layer $ohms
    }
}
close $kit_lef
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set name [$layer getName]
    if {![dict exists $cut_resistance $name]} {
        error "cut layer $name has no resistance in $::env(KIT_TECH_LEF)"
    }
    $layer setResistance [dict get $cut_resistance $name]
    puts "Cut layer $name: [dict get $cut_resistance $name] ohm"
}

# Extract with the kit's rules of this corner, from their first model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $spef
puts "Parasitics of $layout at the $corner corner ($rc RC) written to $spef"
