# Timing ECO on the routed base

set stage 15_finish
set previous_stage 15_finish
set clock_tree_built 1
source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/corners.tcl
set eco_dir $::env(ECO_OUT)
file mkdir $eco_dir

# Time with the base's extracted parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEWS_OUT)/${design_top}_$corner.spef
}

# Note every start cell but fill, its master and place
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Keep the clock tree as built
# Its buffers and nets are frozen, so repair may neither size nor buffer them.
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
puts "Clock nets kept: [llength $clock_nets]"

# Count what the ECO's limits catch on the base
puts "Pins over 1.0 ns before the ECO: [sta::max_slew_violation_count]"
puts [format "Hold WNS before the ECO: slow %.3f, fast %.3f" [worst_slack -min -corner slow] \
    [worst_slack -min -corner fast]]

# Open the routing for edits
remove_fillers
global_route -start_incremental

# Hold every start cell in place, so that only new and resized cells move
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Mend transition under the ECO's 1.0 ns limit, then hold under 60 ps
# Both keep a margin for the difference between this extraction and the
# sign-off's. scan_mode is freed as in the base's repair, so that its nets are
# seen.
set eco_slew_margin 8
set eco_hold_margin 0.015

# Bar buffers of the smallest drive from transition repair
# Chosen on estimated wires, a buf_1 in front of an SRAM address pin and its
# antenna diodes left that pin at 1.10 ns once the net was routed.
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_mode]
repair_timing -hold -hold_margin $eco_hold_margin

# Place the new and resized cells, then release the rest
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
# The base's diodes stand beside tie cells, which the padding would flag.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 0 -right 0
check_placement -verbose

# List the cells that the ECO added, resized or moved, each with the start
# pins around it: the driver ahead of it and the loads behind it, found through
# other new cells
proc start_pins {iterm direction} {
    global start_cells
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL"} { return $found }
    foreach other [$net getITerms] {
        if {$direction eq "ahead" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
        set inst [$other getInst]
        if {[dict exists $start_cells [$inst getName]]} {
            lappend found "[$inst getName]/[[$other getMTerm] getName]"
            continue
        }
        foreach next [$inst getITerms] {
            if {$direction eq "ahead" ? [$next isInputSignal] : [$next isOutputSignal]} {
                lappend found {*}[start_pins $next $direction]
            }
        }
    }
    return $found
}

# Find the cells that differ from the start and the signal nets on their pins
proc touched_cells {} {
    global start_cells
    set block [ord::get_db_block]
    set records {}
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__fill_* $master]} continue
        lassign [$inst getLocation] x y
        if {![dict exists $start_cells $name]} {
            set kind added
            set before -
        } else {
            lassign [dict get $start_cells $name] old_master old_x old_y
            if {$old_master ne $master} {
                set kind resized
                set before $old_master
            } elseif {$old_x != $x || $old_y != $y} {
                set kind moved
                set before $old_master
            } else {
                continue
            }
        }
        set drivers {}
        set loads {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            dict set nets [$net getName] 1
            if {$kind ne "added"} {
                if {[$iterm isOutputSignal]} {
                    lappend drivers "$name/[[$iterm getMTerm] getName]"
                } else {
                    lappend loads "$name/[[$iterm getMTerm] getName]"
                }
            } elseif {[$iterm isInputSignal]} {
                lappend drivers {*}[start_pins $iterm ahead]
            } elseif {[$iterm isOutputSignal]} {
                lappend loads {*}[start_pins $iterm behind]
            }
        }
        lappend records [list $name $kind $before $master [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
            [lsort -unique $drivers] [lsort -unique $loads]]
    }
    foreach name [dict keys $start_cells] {
        if {[$block findInst $name] eq "NULL"} {
            lappend records [list $name removed [lindex [dict get $start_cells $name] 0] - - - {} {}]
        }
    }
    return [list $records [dict keys $nets]]
}

lassign [touched_cells] records changed_nets
puts "ECO cells placed: [llength $records], nets whose pins changed or moved: [llength $changed_nets]"

# Route the changed nets afresh
foreach name $changed_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
# Diodes mend antennas, as in the base, because the router's own cure adds
# gates with an open output.
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -skip_antennas
check_antennas
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $eco_dir/eco.drc.rpt
check_antennas -report_file $eco_dir/eco.antenna.rpt

# Fill the free sites again
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# List every cell that the ECO touched, diodes included
lassign [touched_cells] records changed_nets
set touched [open $eco_dir/touched.txt w]
foreach record $records {
    puts $touched $record
}
close $touched
puts "ECO cells in all: [llength $records]"

# Write the ECO database, DEF, netlist and abstract
set out_dir $eco_dir
set stage ${design_top}_eco
source $flow_dir/save.tcl
set views_dir $eco_dir
set view_name $stage
source $flow_dir/write_views.tcl
puts "Pins over 1.0 ns after the ECO: [sta::max_slew_violation_count]"
puts [format "Hold WNS after the ECO: slow %.3f, fast %.3f" [worst_slack -min -corner slow] \
    [worst_slack -min -corner fast]]
puts [format "Setup WNS after the ECO: slow %.3f" [worst_slack -max -corner slow]]
