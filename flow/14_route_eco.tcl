# Repair on the routed layout

set stage 14_route_eco
set previous_stage 14_detail_route
set clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

# Time with the routed wires, extracted as the hand-off views are
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/14_detail_route_$corner.spef
}
puts "Pins over the transition limit before repair: [sta::max_slew_violation_count]"
puts [format "Before repair: setup WNS %.3f ns at slow, hold WNS %.3f ns at fast" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Note every start cell, its master and place
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Keep the clock trees as built
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets [$net getName]
    }
}
set_dont_touch [get_nets $clock_nets]
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] || [string match *clkinv* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Hold every placed cell, so that only new and resized cells move
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Mend transition and capacitance on the routed wires, then hold
# Repair on the global routes' estimate leaves the odd SRAM input whose route
# runs round its macro, with the diodes that the router added, over the limit.
# The smallest buffers are barred, since their routed wire can miss again.
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_mode]
repair_timing -hold -hold_margin 0.02

# Place the new and resized cells, then release the rest
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 0 -right 0
check_placement -verbose

# Find the nets whose pins changed or moved
set changed_cells 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq $now} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set changed_nets [$net getName] 1
        }
    }
}
puts "Cells added, resized or moved: $changed_cells, nets to route again: [dict size $changed_nets]"

# Route those nets afresh, with diodes for antennas as in the first routing
foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set report_dir $out_dir/reports
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -skip_antennas
check_antennas
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $report_dir/$stage.drc.rpt
check_antennas -report_file $report_dir/$stage.antenna.rpt

source $flow_dir/save.tcl
