# Netlist, abstract and parasitics of a finished layout

# Write the netlist without physical cells, and the abstract
file mkdir $views_dir
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $views_dir/$view_name.v
write_abstract_lef -bloat_occupied_layers $views_dir/${view_name}_bloated.lef

# Extract each corner with its own rules, and the typical one for its view
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rc} {slow max fast min typical nom} {
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $views_dir/${view_name}_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $views_dir/${view_name}_$corner.spef
}
