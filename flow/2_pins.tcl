# Pins

set stage 2_pins
set previous_stage 1_floorplan
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

# Find the band between the macro rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_bottom 0
set band_top [expr {[[$block getDieArea] yMax]}]
set die_middle [expr {$band_top / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $die_middle} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
set band [format "%.2f-%.2f" [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}]]
puts "Band between the macro rows: $band um"

# Stripe link west, wear stream east, the rest south
set west [lmap port [get_ports $west_ports] { get_full_name $port }]
set east [lmap port [get_ports $east_ports] { get_full_name $port }]
set south {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $west && $name ni $east} {
        lappend south $name
    }
}
set_io_pin_constraint -pin_names $west -region left:$band
set_io_pin_constraint -pin_names $east -region right:$band
set_io_pin_constraint -pin_names $south -region bottom:*

# Keep each chain's input and output together
foreach chain [concat {*}[dict values $scan_chains]] {
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] -group -order
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance $pin_corner_keepout

source $flow_dir/save.tcl
