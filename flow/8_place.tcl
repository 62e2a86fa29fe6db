# Timing-driven global placement

set stage 8_place
set previous_stage 7_scan_stitch
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

# Stop at an unconstrained endpoint before timing drives the placement
check_setup -verbose > $out_dir/$stage.check_setup.rpt
if {[file size $out_dir/$stage.check_setup.rpt] > 0} {
    error "constraints leave gaps, see $out_dir/$stage.check_setup.rpt"
}

# Keep every synchronizer's first stage wired straight to its second
# Timing-driven placement otherwise buffers a stretched net between the two
# stages (seen on the ring reset synchronizer), which puts logic inside the
# synchronizer. Later repairs keep the flag, since it is stored on the net.
set block [ord::get_db_block]
set synchronizer_pairs {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $scan_first_stage_patterns {
        if {[string match $pattern $name]} {
            set net [[$inst findITerm Q] getNet]
            $net setDoNotTouch 1
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend synchronizer_pairs $inst [$iterm getInst]
                }
            }
        }
    }
}
puts "Synchronizer nets kept unbuffered: [expr {[llength $synchronizer_pairs] / 2}]"

# Where the level asks for it, placement also spreads cells by the global routes' congestion
set routability [expr {[info exists place_routability] && $place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $place_density

# Place each synchronizer's second stage beside its first
# The placer pulls a second stage toward its fan-out, which left 264 um of
# unbuffered wire between the ring reset synchronizer's stages and an antenna
# fault on it. Detailed placement legalizes the pair where it now stands.
set farthest 0.0
set dbu [$block getDbUnitsPerMicron]
foreach {first second} $synchronizer_pairs {
    lassign [$first getLocation] x y
    lassign [$second getLocation] second_x second_y
    set farthest [expr {max($farthest, (abs($second_x - $x) + abs($second_y - $y)) / double($dbu))}]
    $second setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
}
puts [format "Synchronizer second stages moved beside their first, farthest from %.1f um" $farthest]

# Count the refiner's cells that stayed in their region, then drop the region
# Repair and clock buffers join no group, so the region serves global
# placement only.
set region [$block findRegion refiner]
set box [lindex [$region getBoundaries] 0]
set group [lindex [$region getGroups] 0]
set members [$group getInsts]
set inside 0
foreach inst $members {
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin]
        && [$cell yMax] <= [$box yMax]} {
        incr inside
    }
}
puts "Refiner cells inside their region: $inside of [llength $members]"
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Add spare-cell groups where the level defines them
if {[info exists spare_mix]} {
    source $flow_dir/spares.tcl
}

source $flow_dir/save.tcl
