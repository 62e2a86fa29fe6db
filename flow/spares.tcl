# Spare-cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc in_dbu {microns} {
    global dbu
    expr {round($microns * $dbu)}
}

# Look up the mix's cells
# Every input is tied low and every flip-flop reset is tied high, so that one
# tie cell serves a group. Each tie cell keeps a free site on both sides.
set cells {}
foreach {kind masters} $spare_mix {
    set number 0
    foreach name $masters {
        set master [$db findMaster sky130_fd_sc_hd__$name]
        if {$master eq "NULL"} {
            error "spare cell sky130_fd_sc_hd__$name is not in the library"
        }
        set sites [expr {[$master getWidth] / [[$master getSite] getWidth]}]
        set tie [string match *conb_1 $name]
        lappend cells [list $kind$number $master $sites $tie]
        incr number
    }
}
if {[llength [lsearch -all -index 3 $cells 1]] != 1} {
    error "the spare mix needs exactly one conb_1 tie cell"
}

# Share the cells out over four rows, widest first
set group_rows 4
set row_cells [lrepeat $group_rows {}]
set row_sites [lrepeat $group_rows 0]
foreach cell [lsort -integer -decreasing -index 2 $cells] {
    lassign $cell name master sites tie
    set shortest [lsearch -exact $row_sites [tcl::mathfunc::min {*}$row_sites]]
    lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $cell]]
    lset row_sites $shortest [expr {[lindex $row_sites $shortest] + $sites + 2 * $tie}]
}
set group_sites [tcl::mathfunc::max {*}$row_sites]

# Index the rows and the fixed cells in them
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set row_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set fixed_cells [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
}

# Keep off the SRAMs, their halos and the repair room beside their read data
# Hold and transition repair on the SRAM read paths puts its buffers in the free
# sites beside the read data pins, so no group stands within spare_dout_keepout
# of a dout0 or dout1 pin.
set blocked {}
set srams 0
set halo [in_dbu $macro_halo]
set keepout [in_dbu $spare_dout_keepout]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    incr srams
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach port {dout0 dout1} {
        set pins [lmap iterm [$inst getITerms] {
            if {![string match $port* [[$iterm getMTerm] getName]]} continue
            $iterm getBBox
        }]
        lappend blocked [list [expr {[tcl::mathfunc::min {*}[lmap pin $pins { $pin xMin }]] - $keepout}] \
            [expr {[tcl::mathfunc::min {*}[lmap pin $pins { $pin yMin }]] - $keepout}] \
            [expr {[tcl::mathfunc::max {*}[lmap pin $pins { $pin xMax }]] + $keepout}] \
            [expr {[tcl::mathfunc::max {*}[lmap pin $pins { $pin yMax }]] + $keepout}]]
    }
}
puts "Spare keep-outs: $srams SRAMs with a $macro_halo um halo, read data pins with $spare_dout_keepout um"

proc overlaps {first second} {
    lassign $first x0 y0 x1 y1
    lassign $second u0 v0 u1 v1
    expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}
}

# Pack a group from its lower-left corner, stepping over fixed cells
# Returns the cells' locations and the footprint, or nothing where the group
# leaves the rows or meets a keep-out.
proc pack_group {left bottom} {
    global group_rows row_cells row_height site_width row_segments fixed_cells blocked
    set placed {}
    set right $left
    for {set index 0} {$index < $group_rows} {incr index} {
        set y [expr {$bottom + $index * $row_height}]
        if {![dict exists $row_segments $y]} { return {} }
        set fixed [expr {[dict exists $fixed_cells $y] ? [dict get $fixed_cells $y] : {}}]
        set cursor $left
        foreach cell [lindex $row_cells $index] {
            lassign $cell name master sites tie
            set x [expr {$cursor + $tie * $site_width}]
            set moved 1
            while {$moved} {
                set moved 0
                set start [expr {$x - $tie * $site_width}]
                set end [expr {$x + ($sites + $tie) * $site_width}]
                foreach span $fixed {
                    lassign $span fixed_start fixed_end
                    if {$fixed_start < $end && $start < $fixed_end} {
                        set x [expr {$fixed_end + $tie * $site_width}]
                        set moved 1
                    }
                }
            }
            set cursor [expr {$x + ($sites + $tie) * $site_width}]
            lappend placed [list $name $master $x $y]
        }
        set covered 0
        foreach segment [dict get $row_segments $y] {
            lassign $segment segment_start segment_end orient
            if {$segment_start <= $left && $cursor <= $segment_end} {
                set covered 1
            }
        }
        if {!$covered} { return {} }
        set right [expr {max($right, $cursor)}]
    }
    set footprint [list $left $bottom $right [expr {$bottom + $group_rows * $row_height}]]
    foreach box $blocked {
        if {[overlaps $footprint $box]} { return {} }
    }
    list $placed $footprint
}

# Count the named units' registers in each cell of the dense lattice
set step [expr {round($spare_pitch / $spare_dense_pitch)}]
if {abs($step * $spare_dense_pitch - $spare_pitch) > 1e-6} {
    error "spare_pitch $spare_pitch um is not a multiple of spare_dense_pitch $spare_dense_pitch um"
}
set pitch [in_dbu $spare_dense_pitch]
set origin_x [expr {[$core xMin] + [in_dbu [expr {$spare_pitch / 2}]]}]
set origin_y [expr {[$core yMin] + [in_dbu [expr {$spare_pitch / 2}]]}]
set register_counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set unit [lindex [split [$inst getName] .] 0]
    foreach {region units} $spare_dense_units {
        if {$unit ni $units} continue
        set box [$inst getBBox]
        set column [expr {round((([$box xMin] + [$box xMax]) / 2.0 - $origin_x) / $pitch)}]
        set row [expr {round((([$box yMin] + [$box yMax]) / 2.0 - $origin_y) / $pitch)}]
        dict incr register_counts "$region $row $column"
    }
}

# Choose the lattice points: every coarse one, and dense ones in busy cells
set points {}
set columns [expr {([$core xMax] - $origin_x) / $pitch}]
set lattice_rows [expr {([$core yMax] - $origin_y) / $pitch}]
for {set row 0} {$row <= $lattice_rows} {incr row} {
    for {set column 0} {$column <= $columns} {incr column} {
        set source ""
        if {$row % $step == 0 && $column % $step == 0} {
            set source grid
        }
        foreach {region units} $spare_dense_units {
            if {$source eq "" && [dict exists $register_counts "$region $row $column"]
                && [dict get $register_counts "$region $row $column"] >= $spare_dense_registers} {
                set source $region
            }
        }
        if {$source ne ""} {
            lappend points [list $row $column $source]
        }
    }
}

# Find each group's place, nearest first within spare_nudge of its point
# Offsets step by six sites and by one row.
set offsets {}
set step_x [expr {6 * $site_width}]
set nudge_columns [expr {int([in_dbu $spare_nudge] / $step_x)}]
set nudge_rows [expr {int([in_dbu $spare_nudge] / $row_height)}]
for {set dx [expr {-$nudge_columns}]} {$dx <= $nudge_columns} {incr dx} {
    for {set dy [expr {-$nudge_rows}]} {$dy <= $nudge_rows} {incr dy} {
        set x [expr {$dx * $step_x}]
        set y [expr {$dy * $row_height}]
        lappend offsets [list $x $y [expr {hypot($x, $y)}]]
    }
}
set offsets [lsort -real -index 2 $offsets]
set groups {}
set sources [dict create]
set nudged 0
set dropped 0
foreach point $points {
    lassign $point row column source
    set centre_x [expr {$origin_x + $column * $pitch}]
    set centre_y [expr {$origin_y + $row * $pitch}]
    set left [expr {[$core xMin] + round(($centre_x - $group_sites * $site_width / 2.0 - [$core xMin]) / double($site_width)) * $site_width}]
    set bottom [expr {[$core yMin] + round(($centre_y - $group_rows * $row_height / 2.0 - [$core yMin]) / double($row_height)) * $row_height}]
    set packed {}
    foreach offset $offsets {
        lassign $offset dx dy
        set packed [pack_group [expr {$left + $dx}] [expr {$bottom + $dy}]]
        if {[llength $packed]} break
    }
    if {![llength $packed]} {
        incr dropped
        continue
    }
    if {$dx != 0 || $dy != 0} {
        incr nudged
    }
    lassign $packed placed footprint
    lassign $footprint x0 y0 x1 y1
    lappend blocked [list [expr {$x0 - $site_width}] [expr {$y0 - $row_height}] [expr {$x1 + $site_width}] \
        [expr {$y1 + $row_height}]]
    lappend groups [list spare_${row}_$column $placed]
    dict incr sources $source
}
puts "Spare lattice: $spare_pitch um, $spare_dense_pitch um where a region has $spare_dense_registers registers in the cell"
set placed_by_source [lmap {source count} $sources { string cat $source " " $count }]
puts "Spare points: [llength $points], placed [join $placed_by_source {, }], $nudged moved up to $spare_nudge um,\
    $dropped dropped on SRAMs or keep-outs"

# Create the cells, tie their inputs and clock the flip-flops
set clock_net [$block findNet $spare_clock]
if {$clock_net eq "NULL"} {
    error "no clock net $spare_clock for the spare flip-flops"
}
set logic_cells {}
set tie_nets {}
set flops 0
set spare_area 0.0
foreach group $groups {
    lassign $group name placed
    set low [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    lappend tie_nets ${name}_low ${name}_high
    foreach cell $placed {
        lassign $cell kind master x y
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        set orient [lindex [lindex [dict get $row_segments $y] 0] 2]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[string match *conb_1 [$master getName]]} {
            [$inst findITerm LO] connect $low
            [$inst findITerm HI] connect $high
            lappend logic_cells [$inst getName]
        } elseif {[$master isSequential]} {
            [$inst findITerm D] connect $low
            [$inst findITerm RESET_B] connect $high
            [$inst findITerm CLK] connect $clock_net
            incr flops
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            lappend logic_cells [$inst getName]
        }
    }
}

# Keep repair off the logic spares and the tie nets
# The flip-flops stay free, because the clock tree builder stops at a
# dont_touch sink (ODB-0370) and must hang them on its nearest leaf.
set_dont_touch [get_cells $logic_cells]
set_dont_touch [get_nets $tie_nets]

# Join the supplies
# Detailed placement checks every cell's supply pins, the spare cells' included.
global_connect

# Report the count and the area share
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Spare groups: %d with %d cells each (%d flip-flops in all), %.0f um2, %.2f%% of %.0f um2 of standard cells" \
    [llength $groups] [llength $cells] $flops $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
if {[llength $groups] == 0} {
    error "no spare group found room"
}
