# Global routing and antenna repair

set stage 13_global_route
set previous_stage 12_cts_repair
set clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

# Reserve more of the lower layers, whose tracks the cells' pins and the rails
# take up
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
# Route the clock nets first and nearly straight
# The tree is balanced on straight wires. A clock net that routing sends round
# a crowded channel mouth comes late at its registers, so each is held to a
# length near its bounding box and routed ahead of the signals.
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / 1000.0}]
    set_net_routing -max_length [expr {1.25 * $span + 50.0}] [get_nets [$net getName]]
    incr clock_nets
}
puts "Clock nets held near their span: $clock_nets"
global_route -congestion_report_file $out_dir/reports/$stage.congestion.rpt
estimate_parasitics -global_routing

# Repair timing on the global routes and update them
# Hold is padded to 60 ps, as behind the tree.
set hold_margin 0.02
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
global_route -end_incremental

# Repair antennas with diodes, with a margin against later rerouting
# Diodes alone, because the repair would otherwise also add gates whose output
# is left open, which serve no function.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -diode_only
estimate_parasitics -global_routing

# Mend the slew that the diodes added
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
global_route -end_incremental

# Drive the SRAM inputs whose routes wrap round their macro
# Repair cannot place a repeater on a wire that runs round a macro, so such a
# wire gets the strongest buffer right behind its driver.
set slew_aim [expr {$slew_limit * (100 - $slew_margin) / 100.0}]
set sram_nets {}
foreach inst [get_cells -filter "ref_name == $sram_master" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin slew_max] > $slew_aim} {
            lappend sram_nets [get_full_name [get_nets -of_objects $pin]]
        }
    }
}
puts "SRAM input nets over [format %.2f $slew_aim] ns: [llength $sram_nets]"
global_route -start_incremental
foreach net [lsort -unique $sram_nets] {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [get_nets $net] -buffer_name sram_drive -net_name sram_drive
}
detailed_placement
global_route -end_incremental

# Check antennas and placement
check_antennas
check_placement -verbose
estimate_parasitics -global_routing

source $flow_dir/report.tcl
source $flow_dir/save.tcl
