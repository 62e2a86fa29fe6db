# Metal revision: route the changed nets with every other wire held

set out_dir $::env(METAL_OUT)
set_thread_count $::env(METAL_THREADS)

# Read the edited layout from its DEF
# A routing session on the edited database itself stops in the router, so this
# is a scratch session whose new wires are taken back into the DEF afterwards.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $out_dir/metal_edit.def
set block [ord::get_db_block]

set list_file [open $out_dir/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $list_file]] \n] {
    dict set changed $name 1
}
close $list_file

# Hold every other net as special wiring
# The router moves the wires of nets that it may route, neighbours and clock
# trunks included, so every net outside the change becomes special, with its
# wire shapes and vias copied as special shapes, and the router leaves it.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "Held nets: $held with $shapes shapes"

# Route the changed nets below met4
# met4 and via3 stay as released. The router runs one pass and its local
# clean-up: with every other net held, its later rip-up passes widened their
# window until three nets ran out to the core's edge and back. Antenna faults
# are mended by its jumpers, a change of layer near the gate, and never by a
# diode.
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met3
global_route -verbose
write_guides $out_dir/metal_route.guide
detailed_route -output_drc $out_dir/metal_route_drc.rpt -verbose 1 -droute_end_iter 1
set violations [detailed_route_num_drvs]
puts "Router violations: $violations"

# Write the changed nets' wires alone, for the splice into the edited DEF
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]]} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $out_dir/metal_route.def
if {$violations != 0} {
    error "the router left $violations violations"
}
