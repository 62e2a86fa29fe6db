# First placement for scan stitching

set stage 6_place_initial
set previous_stage 5_scan_swap
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

# Place once for wire length alone, to find where the refiner's neighbours go
global_placement -density $place_density

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential]}
}

# Tag the logic in each register's fan-in with the register's unit
# The netlist is flat, and only the registers keep their unit's instance name
# as the first part of their own.
set units [dict create]
foreach register [$block getInsts] {
    if {![is_register $register] || [[$register getMaster] isBlock]} continue
    set unit [lindex [split [$register getName] .] 0]
    set nets [lmap iterm [$register getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm getNet
    }]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isOutputSignal] || [is_register $driver]} continue
            if {[dict exists $units $driver] && $unit in [dict get $units $driver]} continue
            dict lappend units $driver $unit
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
}

# Collect the refiner's registers and the logic that feeds only them
set refiner [dict create]
set refiner_area 0.0
foreach inst [$block getInsts] {
    if {[is_register $inst]} {
        set member [string match $refiner_unit.* [$inst getName]]
    } else {
        set member [expr {[dict exists $units $inst] && [dict get $units $inst] eq $refiner_unit}]
    }
    if {!$member} continue
    dict set refiner $inst 1
    set master [$inst getMaster]
    set refiner_area [expr {$refiner_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "Refiner: %d cells, %.0f um2" [dict size $refiner] $refiner_area]

# Find the pins that the refiner connects to outside itself
# A net that the refiner drives counts each of its other loads, and a net that
# it reads counts its driver, so that reset and enable nets count once.
set points {}
set driven_macros [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set drives 0
    set reads 0
    set loads {}
    set driver {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $refiner $inst]} {
            if {[$iterm isOutputSignal]} {
                set drives 1
            } else {
                set reads 1
            }
        } elseif {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver $bterm
        } else {
            lappend loads $bterm
        }
    }
    if {$drives} {
        lappend points {*}$loads
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
                dict set driven_macros $inst 1
            }
        }
    } elseif {$reads && $driver ne ""} {
        lappend points $driver
    }
}
set centre_x 0.0
set centre_y 0.0
foreach point $points {
    set box [$point getBBox]
    set centre_x [expr {$centre_x + [um [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
    set centre_y [expr {$centre_y + [um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
}
set centre_x [expr {$centre_x / [llength $points]}]
set centre_y [expr {$centre_y / [llength $points]}]
puts [format "Refiner connections: %d pins, centroid (%.1f, %.1f)" [llength $points] $centre_x $centre_y]

# Take the band between the two SRAMs that the refiner drives
if {[dict size $driven_macros] != 2} {
    error "the refiner drives [dict size $driven_macros] SRAMs, the two distance banks expected"
}
lassign [lmap macro [dict keys $driven_macros] { $macro getBBox }] first second
set band_left [um [expr {max([$first xMin], [$second xMin])}]]
set band_right [um [expr {min([$first xMax], [$second xMax])}]]
set band_bottom [expr {[um [expr {min([$first yMax], [$second yMax])}]] + $macro_halo}]
set band_top [expr {[um [expr {max([$first yMin], [$second yMin])}]] - $macro_halo}]

# Size the region for the refiner's cells at its own density across the band,
# and centre it on the refiner's connections as far as the band allows
set region_height [expr {$refiner_area / $refiner_density / ($band_right - $band_left)}]

# Widen the region west where the band is too low to hold it between the banks
if {$region_height > $band_top - $band_bottom} {
    set region_height [expr {$band_top - $band_bottom}]
    set band_left [expr {$band_right - $refiner_area / $refiner_density / $region_height}]
    puts [format "Refiner region widened west to %.1f um, across the whole band" $band_left]
}
set region_bottom [expr {min(max($centre_y - $region_height / 2, $band_bottom), $band_top - $region_height)}]
set region_top [expr {$region_bottom + $region_height}]
set region [odb::dbRegion_create $block refiner]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($band_left * $dbu)}] [expr {round($region_bottom * $dbu)}] \
    [expr {round($band_right * $dbu)}] [expr {round($region_top * $dbu)}]
set group [odb::dbGroup_create $region refiner]
dict for {inst member} $refiner {
    $group addInst $inst
}
puts [format "Refiner region: (%.1f, %.1f) to (%.1f, %.1f), %.0f um2 at density %.2f" \
    $band_left $region_bottom $band_right $region_top [expr {($band_right - $band_left) * $region_height}] \
    $refiner_density]

# Place again with the refiner in its region, for the register locations alone
global_placement -density $place_density

source $flow_dir/save.tcl
