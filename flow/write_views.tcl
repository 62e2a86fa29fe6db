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

# Extract both timing corners for this session's own figures
# These parasitics stay beside the layout. The hand-off parasitics come from
# flow/extract.tcl, because with the same rules the router's extraction gives
# about 8% more capacitance than the sign-off's.
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set router_dir $out_dir/router
file mkdir $router_dir
foreach {corner rc} {slow max fast min} {
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $router_dir/${view_name}_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $router_dir/${view_name}_$corner.spef
}
