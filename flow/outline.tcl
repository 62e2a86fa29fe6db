# Outline of the frozen RTL: the core that the floorplan netlist fills to the
# target utilization, at the plan's aspect ratio

set target_utilization 0.45
set aspect 1.5
source [file join [file dirname [info script]] settings.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_db $out_dir/5_scan_swap.odb

# Standard cells, taps and macros of the floorplan netlist, with scan flops
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
set counts [dict create cells 0 taps 0 macros 0]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getName] eq $tap_master} {
        set kind taps
    } else {
        set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
}
set total [tcl::mathop::+ {*}[dict values $areas]]
foreach kind {cells taps macros} {
    puts [format "%-7s %6d instances %12.0f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "total                     %12.0f um2" $total]

# Core at the target utilization, and die with the core margin
set core_area [expr {$total / $target_utilization}]
set height [expr {sqrt($core_area / $aspect)}]
set width [expr {$aspect * $height}]
puts [format "core at %.0f%%: %.0f um2, %.1f x %.1f um" [expr {100 * $target_utilization}] $core_area $width $height]
puts [format "die: %.1f x %.1f um" [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}]]
set core [[ord::get_db_block] getCoreArea]
set rows_width [expr {double([$core dx]) / $dbu}]
set rows_height [expr {double([$core dy]) / $dbu}]
puts [format "core as laid out: %.1f x %.1f um (settings %.1f x %.1f), %.2f%% utilization" $rows_width $rows_height \
    $core_width $core_height [expr {100.0 * $total / ($rows_width * $rows_height)}]]
