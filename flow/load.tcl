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

# Read the functional constraints with the layout's additions, and stop at
# any constraint that matches nothing
utl::teeStringBegin
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set sdc_messages [utl::teeStringEnd]
if {[regexp -nocase {warning} $sdc_messages]} {
    error "constraints that match nothing:\n$sdc_messages"
}

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists previous_stage]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}
