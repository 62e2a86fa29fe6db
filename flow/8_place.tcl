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

# Where the level asks for it, placement also spreads cells by the global routes' congestion
set routability [expr {[info exists place_routability] && $place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $place_density

# Count the refiner's cells that stayed in their region, then drop the region
# Repair and clock buffers join no group, so the region serves global
# placement only.
set block [ord::get_db_block]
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
