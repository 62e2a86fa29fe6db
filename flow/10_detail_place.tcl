# Detailed placement

set stage 10_detail_place
set previous_stage 9_repair
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

# Legalize, keeping a site free on both sides of tie cells and and2_0
# Either cell abutting some neighbours (o21ai_0, a21boi_0) breaks the kit's npc.2 spacing rule,
# which the router does not check and the sign-off DRC found ten times.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the placed timing at the slow corner
estimate_parasitics -placement
set report_dir $out_dir/reports
file mkdir $report_dir
check_setup -verbose > $report_dir/check_setup.rpt
if {[file size $report_dir/check_setup.rpt] > 0} {
    error "constraints leave gaps, see $report_dir/check_setup.rpt"
}
report_checks -path_delay max -group_path_count 60 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 3 > $report_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack \
    -format end > $report_dir/setup_endpoints.rpt
report_checks -path_delay max -from [all_inputs] -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
    -format end > $report_dir/input_ports.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
    -format end > $report_dir/output_ports.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area > $report_dir/area.rpt

# Count the nets that the ECO's 1.0 ns limit would catch
set_max_transition 1.0 [current_design]
set slow_nets [sta::max_slew_violation_count]
set_max_transition $slew_limit [current_design]

set summary [open $report_dir/summary.rpt w]
foreach {name value} [list \
    setup_wns [format %.3f [worst_slack -max]] \
    setup_tns [format %.3f [total_negative_slack -max]] \
    hold_wns [format %.3f [worst_slack -min]] \
    slew_over_1ns $slow_nets \
    slew_over_limit [sta::max_slew_violation_count] \
    cap_over_limit [sta::max_capacitance_violation_count] \
    cells [llength [[ord::get_db_block] getInsts]]] {
    puts $summary "$name $value"
    puts "$name $value"
}
close $summary

# Connect the supplies of the cells that repair added, and stop at any pin
# left open or on a net of the other kind
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "$open_supplies supply pins are not connected to a net of their kind"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_verilog $out_dir/$stage.v
source $flow_dir/save.tcl
