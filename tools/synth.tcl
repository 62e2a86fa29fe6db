# Synthesis of sylph_rpe

set out_dir [lindex $argv 0]
set sdc_files [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set_thread_count 8

# Read the slow corner, the SRAM's run-time view last
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF) $::env(SRAM_LEF)

# Keep cells that the layout cannot take
# Flip-flops are limited to those with a scan twin of the same pins, so that the
# layout can swap every register, and those with an enable pin are left out
# because their scan twin is the slowest flip-flop of the library.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrtn* sky130_fd_sc_hd__dfxbp* sky130_fd_sc_hd__dfrbp*
    sky130_fd_sc_hd__dfsbp* sky130_fd_sc_hd__dl*
}

# Keep every register of the RTL by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top sylph_rpe {*}$rtl_files

# Time the functional mode with the layout's additions
foreach sdc $sdc_files {
    read_sdc -read_dir /opt/signoff $sdc
}

# Level's own settings, such as the speed grade's clock gating
set level_script ""
if {[info exists ::env(SYNTH_LEVEL_SCRIPT)]} {
    set level_script $::env(SYNTH_LEVEL_SCRIPT)
}
if {$level_script ne ""} {
    source $level_script
}

synthesize -stages $out_dir/stages
if {$level_script ne ""} {
    write_hints $out_dir/hints
}

report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_cell_usage -flat > $out_dir/cell_usage_flat.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/sylph_rpe.v
