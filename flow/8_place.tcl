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

global_placement -timing_driven -density $place_density

# Drop the density limits, which only the global placer reads
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

source $flow_dir/save.tcl
