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

set block [ord::get_db_block]

# Note every start cell, its master and place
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

# Free the antenna diodes beside a spare tie cell
# The router places its diodes without the tie cell's padding, and a cell in
# the site next to conb_1 can break the poly spacing rule, so each such diode
# is placed again with the new cells and its net is routed afresh.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ties [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend ties [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set freed_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
    set box [$inst getBBox]
    if {![dict exists $ties [$box yMin]]} continue
    foreach span [dict get $ties [$box yMin]] {
        lassign $span tie_start tie_end
        if {[$box xMax] > $tie_start - $site_width && [$box xMin] < $tie_end + $site_width} {
            $inst setPlacementStatus PLACED
            lappend freed_nets [[[$inst findITerm DIODE] getNet] getName]
        }
    }
}
puts "Antenna diodes freed beside spare tie cells: [llength $freed_nets]"

# Delay the clock leaves of the spare flip-flops that arrive early
# The tree hangs the spare groups' flip-flops on small leaves of their own,
# and on the routed wires such a leaf can arrive about 0.3 ns before the mean
# of core_clk, outside the routed check's window. A clock buffer goes in front
# of the flip-flops of each group on a leaf that arrives more than
# spare_clock_early before the mean, placed in the group, so that its net
# stays short, of the size that brings the group nearest the mean while
# the clock pins keep the trees' 0.20 ns slew at ss, which holds sign-off's
# 150 ps at tt. The buffer's own short net is timed without wire here, so the
# sizes are held to 0.18 ns. The spare flip-flops have no data path, so no
# timing path changes.
set balanced_nets {}
set spare_clock_early 0.20
set spare_clock_slew 0.18
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq $sram_master} continue
    lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
}
set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals { lindex $arrival 0 }]] / [llength $arrivals]}]
set early_leaves [dict create]
foreach arrival $arrivals {
    lassign $arrival latency pin
    if {$latency < $mean - $spare_clock_early
        && [regexp {^(spare_[0-9]+_[0-9]+)_flop} [get_full_name [$pin instance]] -> group]} {
        dict lappend early_leaves [list [get_full_name [get_nets -of_objects $pin]] $group] $pin
    }
}
puts [format "Spare clock leaves more than %.3f ns before the mean of %.3f ns: %d" $spare_clock_early $mean \
    [dict size $early_leaves]]
set delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set index 0
set dbu [$block getDbUnitsPerMicron]
dict for {leaf_group pins} $early_leaves {
    lassign $leaf_group net_name group
    set before [expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}]
    set flop [$block findInst [get_full_name [[lindex $pins 0] instance]]]
    lassign [$flop getLocation] x y
    unset_dont_touch [get_nets $net_name]
    set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkdelay_spare_$index -net_name clkdelay_spare_$index]
    set inst [sta::sta_to_db_inst $buffer]
    set leaf [[$inst findITerm X] getNet]
    $leaf setSigType CLOCK
    lappend balanced_nets $net_name [$leaf getName]

    # Take the size that lands nearest the mean within the slew limit, else the strongest
    set best {}
    foreach cell $delay_cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set after [expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}]
        set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
        if {$slew > $spare_clock_slew && $cell ne [lindex $delay_cells end]} continue
        if {$best eq {} || abs($after - $mean) < abs([lindex $best 1] - $mean)} {
            set best [list $cell $after $slew]
        }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    set_dont_touch [get_nets [list $net_name [$leaf getName]]]
    set_dont_touch $buffer
    puts [format "Spare clock leaf %s, group %s: %d flip-flops from %.3f to %.3f ns behind %s, slew %.3f ns" \
        $net_name $group [llength $pins] $before [lindex $best 1] [lindex $best 0] [lindex $best 2]]
    incr index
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
foreach name [concat $balanced_nets $freed_nets] {
    dict set changed_nets $name 1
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
