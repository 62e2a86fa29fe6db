# Libraries and the previous stage

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)

if {[info exists previous_stage]} {
    read_db $out_dir/$previous_stage.odb
} else {
    read_verilog $::env(NETLIST)
    link_design $design_top
}

source $flow_dir/read_constraints.tcl

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists previous_stage]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}
