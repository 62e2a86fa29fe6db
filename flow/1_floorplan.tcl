# Floorplan

set stage 1_floorplan
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

# Size the die around the core
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Find the SRAMs by their wrapper instance
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sram_by_wrapper [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set wrapper [regsub {[./]u_macro$} [$inst getName] ""]
    dict set sram_by_wrapper $wrapper $inst
}
set expected [concat [dict keys $north_row] [dict keys $south_row]]
if {[lsort [dict keys $sram_by_wrapper]] ne [lsort $expected]} {
    error "SRAMs found: [dict keys $sram_by_wrapper], expected: $expected"
}
set sram [dict get $sram_by_wrapper [lindex $north_row 0]]
set sram_width [expr {[[$sram getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$sram getMaster] getHeight] / double($dbu)}]

# Center each row between the west and east core edges
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_width [expr {4 * $sram_width + 3 * $macro_gap}]
set side_channel [expr {($core_right - $core_left - $row_width) / 2}]
if {$side_channel < $macro_side_channel_min || $side_channel > $macro_side_channel_max} {
    error "side channel of [format %.1f $side_channel] um is outside $macro_side_channel_min to $macro_side_channel_max um"
}
puts "Macro side channels: [format %.2f $side_channel] um"

# Snap the top edge of each row, inside its edge channel
proc snap_top {top} {
    global macro_top_grid macro_top_offset
    expr {floor(($top - $macro_top_offset) / $macro_top_grid) * $macro_top_grid + $macro_top_offset}
}
set north_top [snap_top [expr {$core_top - $macro_edge_channel}]]
set south_top [snap_top [expr {$core_bottom + $macro_edge_channel + $sram_height}]]
if {$south_top - $sram_height < $core_bottom + $macro_edge_channel} {
    set south_top [expr {$south_top + $macro_top_grid}]
}

# Place both rows
set site_width 0.46
foreach {row top} [list $north_row $north_top $south_row $south_top] {
    set x [expr {$core_left + $side_channel}]
    foreach {wrapper orientation} $row {
        set inst [dict get $sram_by_wrapper $wrapper]
        set x_snapped [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
        place_macro -macro_name [$inst getName] -location [list $x_snapped [expr {$top - $sram_height}]] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "Placed %-12s %-3s at (%.2f, %.2f) to (%.2f, %.2f)" $wrapper $orientation \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        set x [expr {$x + $sram_width + $macro_gap}]
    }
}

# Keep logic out of the channels between SRAMs of a row, except for buffers
if {$channel_blockages} {
    set halo [expr {round($macro_halo * $dbu)}]
    foreach row [list $north_row $south_row] {
        set boxes [lmap {wrapper orientation} $row { [dict get $sram_by_wrapper $wrapper] getBBox }]
        foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
            set channel [odb::dbBlockage_create $block [expr {[$left xMax] + $halo}] [$left yMin] \
                [expr {[$right xMin] - $halo}] [$left yMax]]
            $channel setSoft
        }
    }
}

source $flow_dir/save.tcl
