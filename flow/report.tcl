# Timing summary at both corners

set report_dir $out_dir/reports
file mkdir $report_dir
set summary [open $report_dir/$stage.summary.rpt w]
proc summary_line {name value} {
    upvar summary summary
    puts $summary "$name $value"
    puts "$name $value"
}

# Slack at each corner
foreach corner {slow fast} {
    summary_line setup_wns_$corner [format %.3f [worst_slack -max -corner $corner]]
    summary_line setup_tns_$corner [format %.3f [total_negative_slack -max -corner $corner]]
    summary_line hold_wns_$corner [format %.3f [worst_slack -min -corner $corner]]
    summary_line hold_tns_$corner [format %.3f [total_negative_slack -min -corner $corner]]
}

# Nets and endpoints that the tighter limits of the ECO would catch
set_max_transition 1.0 [current_design]
summary_line slew_over_1ns [sta::max_slew_violation_count]
set_max_transition $slew_limit [current_design]
summary_line slew_over_limit [sta::max_slew_violation_count]
summary_line cap_over_limit [sta::max_capacitance_violation_count]
# Hold uncertainty is 40 ps here, so a slack under 20 ps misses 60 ps.
set narrow_hold [dict create]
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0.02] {
        dict set narrow_hold [get_full_name [get_property $path endpoint]] 1
    }
}
summary_line hold_under_60ps [dict size $narrow_hold]
summary_line instances [llength [[ord::get_db_block] getInsts]]
close $summary

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $report_dir/$stage.setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $report_dir/$stage.hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $report_dir/$stage.hold_slow.rpt
report_clock_skew -digits 3 > $report_dir/$stage.skew.rpt
