# Floorplan and scan check

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] judge.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Targets of the plan, where the level's settings do not give its own outline
set aspect_target 1.5
set aspect_tolerance 0.01
if {![info exists utilization_range]} {
    set utilization_range {0.0 50.0}
}
if {![info exists edge_channel_range]} {
    set edge_channel_range {90.0 110.0}
}
if {![info exists macro_orientations]} {
    set macro_orientations {R0 MX MY R180}
}
set gap_range [list [expr {$macro_gap - 1.0}] [expr {$macro_gap + 1.0}]]

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
if {[info exists outline_max]} {
    lassign $outline_max width_max height_max
    judge [expr {[um [$die dx]] <= $width_max && [um [$die dy]] <= $height_max}] outline \
        [format "die %.1f x %.1f um, at most %.1f x %.1f" [um [$die dx]] [um [$die dy]] $width_max $height_max]
} else {
    set aspect [expr {double([$core dx]) / [$core dy]}]
    judge [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] outline \
        [format "core %.1f x %.1f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
}

# Utilization of cells, taps and macros over the core
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
lassign $utilization_range utilization_min utilization_max
judge [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] utilization \
    [format "%.1f%% of the core, %.0f%% to %.0f%%" $utilization $utilization_min $utilization_max]

# Macros: legal, in their rows and channels
set expected [dict create]
foreach {wrapper orientation} [concat $north_row $south_row] {
    dict set expected $wrapper $orientation
}
judge [expr {[llength $macros] == [dict size $expected]}] macro_count "[llength $macros] SRAMs"
set band_bottom [$core yMin]
set band_top [$core yMax]
set rows [dict create north {} south {}]
foreach inst $macros {
    set name [$inst getName]
    set wrapper [regsub {[./]u_macro$} $name ""]
    set box [$inst getBBox]
    set legal [expr {[$inst isFixed] && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
        && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]
        && [$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
            && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            set legal 0
        }
    }
    judge $legal macro_legal/$wrapper [format "(%.2f, %.2f) %s, fixed inside the core on the 5 nm grid, no overlap" \
        [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
    if {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]} {
        dict lappend rows south $inst
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
        set channel [um [expr {[$box yMin] - [$core yMin]}]]
    } else {
        dict lappend rows north $inst
        set band_top [expr {min($band_top, [$box yMin])}]
        set channel [um [expr {[$core yMax] - [$box yMax]}]]
    }
    lassign $edge_channel_range low high
    judge [expr {$channel >= $low && $channel <= $high}] edge_channel/$wrapper \
        [format "%.1f um to the nearer of the north and south core edges, %.0f to %.0f" $channel $low $high]
}

# Macro rows: side channels and gaps, and the order of the plan
foreach {side plan} [list north $north_row south $south_row] {
    set ordered [lmap entry [lsort -integer -index 1 [lmap inst [dict get $rows $side] {
        list $inst [[$inst getBBox] xMin]
    }]] { lindex $entry 0 }]
    set names [lmap inst $ordered { regsub {[./]u_macro$} [$inst getName] "" }]
    judge [expr {$names eq [dict keys $plan]}] row/$side "west to east: $names"
    set west [um [expr {[[[lindex $ordered 0] getBBox] xMin] - [$core xMin]}]]
    set east [um [expr {[$core xMax] - [[[lindex $ordered end] getBBox] xMax]}]]
    judge [expr {min($west, $east) >= $macro_side_channel_min && max($west, $east) <= $macro_side_channel_max}] \
        side_channels/$side [format "west %.1f um, east %.1f um, %.0f to %.0f" $west $east \
        $macro_side_channel_min $macro_side_channel_max]
    foreach left [lrange $ordered 0 end-1] right [lrange $ordered 1 end] {
        set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        lassign $gap_range low high
        judge [expr {$gap >= $low && $gap <= $high}] gap/[regsub {[./]u_macro$} [$left getName] ""] \
            [format "%.1f um to the next SRAM, %.0f to %.0f" $gap $low $high]
    }
}

# Macro orientation: upright or mirrored, never turned, since the SRAM's met4
# supply bars must cross the met5 straps, and the critical read port's data
# pins face the band
foreach inst $macros {
    set wrapper [regsub {[./]u_macro$} [$inst getName] ""]
    judge [expr {[$inst getOrient] in $macro_orientations}] turn/$wrapper \
        "[$inst getOrient], one of $macro_orientations"
    set port [expr {[string match u_prof* $wrapper] || $wrapper eq "u_sig" ? "dout1" : "dout0"}]
    set box [$inst getBBox]
    set facing_band 1
    foreach iterm [$inst getITerms] {
        if {![string match "$port*" [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        set towards_band [expr {[$box yMax] <= $band_bottom ? [$box yMax] - [$pin yMax] : [$pin yMin] - [$box yMin]}]
        if {$towards_band > 0} {
            set facing_band 0
        }
    }
    judge $facing_band orientation/$wrapper "[$inst getOrient], $port pins on the edge that faces the band"
}

# No standard cell inside a macro's halo
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
            && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            incr intruders
        }
    }
}
judge [expr {$intruders == 0}] keepout "$intruders cells within $macro_halo um of an SRAM"

# Pins: stripe link west and wear stream east at the band, the rest south
set routing_layers [lmap layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { $layer getName } else { continue }
}]
set top_index [lsearch $routing_layers $max_routing_layer]
judge [expr {$top_index >= 0 && $top_index <= [lsearch $routing_layers met4]}] routing_layers \
    "signals routed on $min_routing_layer to $max_routing_layer"
set misplaced {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set side south
    foreach pattern $west_ports {
        if {[string match $pattern $name]} { set side west }
    }
    foreach pattern $east_ports {
        if {[string match $pattern $name]} { set side east }
    }
    set shape [$port getBBox]
    set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set layer [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer]
    set ok [expr {[lsearch $routing_layers [$layer getName]] <= $top_index}]
    switch $side {
        west { set ok [expr {$ok && [$shape xMin] == [$die xMin] && $middle >= $band_bottom && $middle <= $band_top}] }
        east { set ok [expr {$ok && [$shape xMax] == [$die xMax] && $middle >= $band_bottom && $middle <= $band_top}] }
        south { set ok [expr {$ok && [$shape yMin] == [$die yMin]}] }
    }
    if {!$ok} {
        lappend misplaced "$name ($side, [$layer getName])"
    }
}
judge [expr {[llength $misplaced] == 0}] pins "[llength $misplaced] misplaced [lrange $misplaced 0 9]"

# Pin sides and order along each edge against the base's table
set base_table [open [file join $flow_dir pins.csv]]
set base_order [dict create]
foreach line [split [read $base_table] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || $line eq "port,side,layer,position"} continue
    lassign [split $line ,] port side layer position
    dict lappend base_order $side [list $port $position]
}
close $base_table
foreach side {west south east} {
    set expected [lmap entry [lsort -real -index 1 [dict get $base_order $side]] { lindex $entry 0 }]
    set found {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        set shape [$port getBBox]
        switch $side {
            west { set on_edge [expr {[$shape xMin] == [$die xMin]}] }
            east { set on_edge [expr {[$shape xMax] == [$die xMax]}] }
            south { set on_edge [expr {[$shape yMin] == [$die yMin]}] }
        }
        if {!$on_edge} continue
        set along [expr {$side eq "south" ? [$shape xMin] + [$shape xMax] : [$shape yMin] + [$shape yMax]}]
        lappend found [list [$port getName] $along]
    }
    set found [lmap entry [lsort -integer -index 1 $found] { lindex $entry 0 }]
    set first_difference ""
    foreach want $expected have $found {
        if {$want ne $have} {
            set first_difference ", first difference: $have where $want is expected"
            break
        }
    }
    judge [expr {$found eq $expected}] pin_order/$side \
        "[llength $found] pins, [llength $expected] in the base's table$first_difference"
}

# Wires above the top signal layer
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [lsearch $routing_layers [[$shape getTechLayer] getName]] > $top_index} {
            incr high_wires
        }
    }
}
judge [expr {$high_wires == 0}] wire_layers "$high_wires signal wires above $max_routing_layer"

# Scan chains
proc is_buffer {inst} {
    regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate[0-9a-z]+|dlymetal[0-9a-z]+|clkdlybuf[0-9a-z]+)_[0-9]+$} \
        [[$inst getMaster] getName]
}

# Follow a net through buffers and inverters to the scan inputs and ports it reaches
proc scan_loads {net} {
    set found {}
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} { lappend found [list port [$port getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst]
        }
    }
    return $found
}

proc clock_port {net} {
    for {set depth 0} {$depth < 50} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [expr {[string match *sdlclkp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

proc first_stage {inst} {
    global scan_first_stage_patterns
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $scan_first_stage_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set chained [dict create]
set chains 0
foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} continue
    incr chains
    set length 0
    set domains {}
    set problems {}
    set last ""
    set loads [scan_loads [$port getNet]]
    while {1} {
        if {[llength $loads] != 1} {
            lappend problems "branches to [llength $loads] scan inputs after [expr {$last eq {} ? {the port} : [$last getName]}]"
            break
        }
        lassign [lindex $loads 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} { lappend problems "ends at $target" }
            break
        }
        if {[dict exists $chained $target]} {
            lappend problems "loops at [$target getName]"
            break
        }
        if {$last ne "" && [first_stage $last]} {
            set q_net [[$last findITerm Q] getNet]
            set readers [lmap iterm [$q_net getITerms] {
                if {[$iterm isInputSignal]} { $iterm getInst } else { continue }
            }]
            if {[[$target findITerm D] getNet] ne $q_net || [lsort -unique $readers] ne [list $target]} {
                lappend problems "[$last getName] feeds more than its second stage"
            }
        }
        dict set chained $target $chain
        incr length
        dict set domains [clock_port [[$target findITerm CLK] getNet]] 1
        set last $target
        set loads [scan_loads [[$target findITerm Q] getNet]]
    }
    if {$last ne "" && [first_stage $last]} {
        lappend problems "ends on synchronizer stage [$last getName]"
    }
    set planned_clock ""
    dict for {clock ports} $scan_chains {
        if {$chain in $ports} { set planned_clock $clock }
    }
    if {[dict keys $domains] ne [list $planned_clock]} {
        lappend problems "clocks [dict keys $domains] where $planned_clock is planned"
    }
    if {$length > $scan_chain_limit} {
        lappend problems "more than $scan_chain_limit flip-flops"
    }
    judge [expr {[llength $problems] == 0}] chain/$chain "$length flip-flops on [dict keys $domains] [join $problems {, }]"
}
set planned [llength [concat {*}[dict values $scan_chains]]]
judge [expr {$chains == $planned}] chain_count "$chains chains, $planned planned"

# Every register is a scan flip-flop in a chain, but for the spare flip-flops,
# which stay plain and off the chains
set unchained 0
set plain 0
set spares 0
set spares_chained 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] && [regexp {__s?e?df} $master]} {
        incr spares
        if {[string match *__sdf* $master] || [dict exists $chained $inst]} {
            incr spares_chained
        }
    } elseif {[regexp {__s?e?df} $master] && ![string match *__sdf* $master]} {
        incr plain
    } elseif {[string match *__sdf* $master] && ![dict exists $chained $inst]} {
        incr unchained
    }
}
judge [expr {$plain == 0 && $unchained == 0}] full_scan \
    "[dict size $chained] flip-flops in chains, $unchained scan flip-flops outside them, $plain plain flip-flops"
judge [expr {$spares_chained == 0}] spare_flip_flops \
    "$spares spare flip-flops, $spares_chained of them scan flip-flops or in a chain"

if {$failures} {
    puts "FAIL floorplan check: $failures items"
    exit 1
}
puts "PASS floorplan check"
