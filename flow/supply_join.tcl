# Chip-level trial of the met5 supply join

source [file join [file dirname [info script]] judge.tcl]

set block_lef $::env(JOIN_LEF)
set notes $::env(JOIN_NOTES)
set shift_um [expr {[info exists ::env(JOIN_SHIFT)] ? $::env(JOIN_SHIFT) : 0.0}]
set section_title [expr {[info exists ::env(JOIN_SECTION)] ? $::env(JOIN_SECTION) : "Supply"}]
set layer_name met5
set block_name sylph_rpe

proc give_up {item detail} {
    judge 0 $item $detail
    puts "FAIL supply join: cannot run"
    exit 1
}

# Take the Supply section of the integration notes
if {[catch {open $notes r} channel]} {
    give_up notes "cannot read $notes"
}
set lines [split [read $channel] "\n"]
close $channel
set section {}
set inside 0
for {set i 0} {$i < [llength $lines] - 1} {incr i} {
    set heading [regexp {^[-=~^]{3,}$} [lindex $lines [expr {$i + 1}]]]
    if {$heading} {
        set inside [expr {[string trim [lindex $lines $i]] eq $section_title}]
        incr i
        continue
    }
    if {$inside} {
        lappend section [lindex $lines $i]
    }
}
set section [regsub -all {\s+} [join $section " "] " "]
if {$section eq ""} {
    give_up notes "no section $section_title in $notes"
}

# Read the placement rule, the strap spacing and the strap width
set number {([0-9]+(?:\.[0-9]+)?)}
if {![regexp "one of your VSS straps $number um above its origin, modulo $number um" $section -> vss_above pitch]} {
    give_up notes "no placement rule (one of your VSS straps ... above its origin, modulo ...) in $notes"
}
if {![regexp "VDD and VSS straps alternate $number um apart" $section -> alternate]} {
    give_up notes "no spacing of VDD and VSS straps (alternate ... apart) in $notes"
}
if {![regexp "\\* - Width - $number um - $number um" $section -> vdd_width vss_width]} {
    give_up notes "no strap width in the table of $notes"
}
if {$vdd_width != $vss_width} {
    give_up notes "VDD straps $vdd_width um and VSS straps $vss_width um wide"
}
puts "Integration notes: VSS strap $vss_above um above the origin modulo $pitch um, VDD $alternate um\
    from VSS, straps $vdd_width um wide"

# Read the kit and the block's abstract
read_lef $::env(TECH_LEF)
read_lef $block_lef
set db [ord::get_db]
set tech [$db getTech]
set layer [$tech findLayer $layer_name]
set master [$db findMaster $block_name]
if {$master eq "NULL" || $master eq ""} {
    give_up abstract "no macro $block_name in $block_lef"
}
set dbu [$tech getDbUnitsPerMicron]

proc dbu {microns} {
    global dbu
    expr {round($microns * $dbu)}
}

proc um {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}

# Make the chip with a die well larger than the block
# The chip's VSS straps start 40 um above its own origin, and the block is
# placed to the notes' rule (moved by JOIN_SHIFT for the fault case).
set block_width [$master getWidth]
set block_height [$master getHeight]
set margin_x [dbu 600]
set margin_y [dbu 500]
set chip_vss_offset [dbu 40]
set pitch_dbu [dbu $pitch]
set base_y [expr {$chip_vss_offset - [dbu $vss_above]}]
set steps [expr {int(ceil(double($margin_y - $base_y) / $pitch_dbu))}]
set block_x $margin_x
set block_y [expr {$base_y + $steps * $pitch_dbu + [dbu $shift_um]}]
set die_width [expr {$block_x + $block_width + $margin_x}]
set die_height [expr {$block_y + $block_height + $margin_y}]
set chip [odb::dbChip_create $db $tech]
set chip_block [odb::dbBlock_create $chip supply_trial]
$chip_block setDefUnits $dbu
$chip_block setDieArea [odb::Rect x 0 0 $die_width $die_height]
set inst [odb::dbInst_create $chip_block $master u_rpe]
$inst setOrient R0
$inst setLocation $block_x $block_y
$inst setPlacementStatus FIRM
puts "Chip die [um $die_width] x [um $die_height] um, block at ([um $block_x], [um $block_y]) um"
set block_x2 [expr {$block_x + $block_width}]
set block_y2 [expr {$block_y + $block_height}]

# Collect the block's met5 shapes in chip coordinates
# A pin shape inside another of the same net (the ends that the grid adds at
# the die edge) is dropped, so that each strap counts once.
set pin_boxes {}
foreach term [$master getMTerms] {
    set net [$term getName]
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer_name} continue
            lappend pin_boxes [list $net [expr {[$box xMin] + $block_x}] [expr {[$box yMin] + $block_y}] \
                [expr {[$box xMax] + $block_x}] [expr {[$box yMax] + $block_y}]]
        }
    }
}
set straps {}
foreach shape $pin_boxes {
    lassign $shape net x1 y1 x2 y2
    set inner 0
    foreach other $pin_boxes {
        lassign $other other_net ox1 oy1 ox2 oy2
        if {$other ne $shape && $other_net eq $net && $ox1 <= $x1 && $oy1 <= $y1 && $ox2 >= $x2 && $oy2 >= $y2} {
            set inner 1
            break
        }
    }
    if {!$inner} {
        lappend straps $shape
    }
}
set obstructions {}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne $layer_name} continue
    lappend obstructions [list OBS [expr {[$box xMin] + $block_x}] [expr {[$box yMin] + $block_y}] \
        [expr {[$box xMax] + $block_x}] [expr {[$box yMax] + $block_y}]]
}
puts "Block: [llength $straps] $layer_name pin straps, [llength $obstructions] $layer_name obstruction shapes"

# Lay the chip's straps from its edges to the block
# A strap that lies on a block strap at an edge runs up to that edge; any other
# strap beside the block stops the layer's spacing short of the outline.
set spacing [$layer getSpacing]
set half_width [expr {[dbu $vdd_width] / 2}]
set nets [dict create]
set chip_boxes {}
foreach {net_name type offset} [list VSS GROUND $chip_vss_offset VDD POWER [expr {$chip_vss_offset + [dbu $alternate]}]] {
    set net [odb::dbNet_create $chip_block $net_name]
    $net setSpecial
    $net setSigType $type
    [$inst findITerm $net_name] connect $net
    set wire [odb::dbSWire_create $net ROUTED]
    for {set center [expr {$offset % $pitch_dbu}]} {$center + $half_width <= $die_height} {incr center $pitch_dbu} {
        set y1 [expr {$center - $half_width}]
        set y2 [expr {$center + $half_width}]
        if {$y1 < 0} continue
        if {$y2 <= $block_y - $spacing || $y1 >= $block_y2 + $spacing} {
            set segments [list [list 0 $die_width]]
        } else {
            set west_end [expr {$block_x - $spacing}]
            set east_end [expr {$block_x2 + $spacing}]
            foreach strap $straps {
                lassign $strap strap_net x1 sy1 x2 sy2
                if {$sy1 < $y2 && $sy2 > $y1} {
                    if {$x1 == $block_x} {
                        set west_end $block_x
                    }
                    if {$x2 == $block_x2} {
                        set east_end $block_x2
                    }
                }
            }
            set segments [list [list 0 $west_end] [list $east_end $die_width]]
        }
        foreach segment $segments {
            lassign $segment x1 x2
            odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
            lappend chip_boxes [list $net_name $x1 $y1 $x2 $y2]
        }
    }
}
puts "Chip: [llength $chip_boxes] $layer_name strap pieces of VDD and VSS"
judge [expr {[llength $chip_boxes] > 0 && [llength $straps] > 0}] straps \
    "[llength $chip_boxes] chip strap pieces, [llength $straps] block pin straps"

# Join every block strap that reaches an edge to a chip strap of its net
foreach {edge edge_x} [list west $block_x east $block_x2] {
    set reaching 0
    set joined 0
    set counts [dict create VDD 0 VSS 0]
    set missing {}
    foreach strap $straps {
        lassign $strap net x1 y1 x2 y2
        if {($edge eq "west" && $x1 != $edge_x) || ($edge eq "east" && $x2 != $edge_x)} continue
        incr reaching
        dict incr counts $net
        set found 0
        foreach box $chip_boxes {
            lassign $box chip_net cx1 cy1 cx2 cy2
            if {$chip_net eq $net && $cx1 <= $edge_x && $cx2 >= $edge_x && $cy1 <= $y1 && $cy2 >= $y2} {
                set found 1
                break
            }
        }
        if {$found} {
            incr joined
        } elseif {[llength $missing] < 3} {
            lappend missing "$net at y [um $y1] to [um $y2]"
        }
    }
    set detail "$joined of $reaching block straps joined ([dict get $counts VDD] VDD, [dict get $counts VSS] VSS)"
    if {[llength $missing]} {
        append detail ", not joined: [join $missing {; }]"
    }
    judge [expr {$reaching > 0 && $joined == $reaching}] join/$edge $detail
}

# Look for shorts and spacing faults between chip straps and block shapes
# A block shape of another net, or the obstruction, is foreign metal to a
# chip strap.
set max_spacing [$layer getSpacing [expr {max($block_width, $block_height)}] [expr {max($block_width, $block_height)}]]
set shorts 0
set wrong_net 0
set close 0
set examples [dict create short {} spacing {}]
foreach box $chip_boxes {
    lassign $box chip_net cx1 cy1 cx2 cy2
    foreach shape [concat $straps $obstructions] {
        lassign $shape net x1 y1 x2 y2
        if {$net eq $chip_net} continue
        set dx [expr {max(0, max($x1 - $cx2, $cx1 - $x2))}]
        set dy [expr {max(0, max($y1 - $cy2, $cy1 - $y2))}]
        if {$dx >= $max_spacing || $dy >= $max_spacing} continue
        set where "$chip_net strap at x [um $cx1] to [um $cx2], y [um $cy1] to [um $cy2] against block\
            [expr {$net eq "OBS" ? "obstruction" : "$net pin"}] at y [um $y1] to [um $y2]"
        if {$dx == 0 && $dy == 0} {
            incr shorts
            if {$net ne "OBS"} {
                incr wrong_net
            }
            set kind short
        } else {
            set width [expr {max(min($cx2 - $cx1, $cy2 - $cy1), min($x2 - $x1, $y2 - $y1))}]
            set run [expr {max(0, $dx == 0 ? min($cx2, $x2) - max($cx1, $x1) : min($cy2, $y2) - max($cy1, $y1))}]
            set rule [$layer getSpacing $width $run]
            if {hypot($dx, $dy) >= $rule} continue
            incr close
            set kind spacing
            append where ", [um [expr {round(hypot($dx, $dy))}]] um apart"
        }
        if {[llength [dict get $examples $kind]] < 3} {
            dict lappend examples $kind $where
        }
    }
}
set detail "$shorts contacts of chip straps with foreign block metal, $wrong_net of them with a pin of the other net"
if {$shorts} {
    append detail " (first: [join [dict get $examples short] {; }])"
}
judge [expr {$shorts == 0}] short $detail
set detail "$close gaps under the $layer_name spacing ([um $spacing] um) between chip straps and foreign block metal"
if {$close} {
    append detail " (first: [join [dict get $examples spacing] {; }])"
}
judge [expr {$close == 0}] spacing $detail

# Write the trial's floorplan
if {[info exists ::env(JOIN_DEF)]} {
    write_def $::env(JOIN_DEF)
    puts "wrote $::env(JOIN_DEF)"
}

if {$failures} {
    puts "FAIL supply join: $failures items"
    exit 1
}
puts "PASS supply join"
