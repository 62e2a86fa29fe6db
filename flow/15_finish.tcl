# Filler, final database and parasitics

set stage 15_finish
set previous_stage 14_detail_route
set clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

# Fill the free sites
# Plain fill cells only, since decap cells placed after routing can break the
# spacing to wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Write the final database, DEF, netlist and abstract
# Extraction drops the router's patches, so these come first.
source $flow_dir/save.tcl
set views_dir $::env(VIEWS_OUT)
file mkdir $views_dir
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $views_dir/$design_top.v
write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef

# Extract each corner with its own rules, and the typical one for its view
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rc} {slow max fast min typical nom} {
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $views_dir/${design_top}_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $views_dir/${design_top}_$corner.spef
}

source $flow_dir/report.tcl
