# Libraries at both corners and the previous stage

define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(SRAM_LIB)
read_db $out_dir/$previous_stage.odb

source $flow_dir/read_constraints.tcl
if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scale the platform's wire values to max RC at the slow corner and min RC at
# the fast one
# The factors are the kit's max and min extraction rules over its nominal ones,
# for the resistance of a lone wire and the capacitance of a wire between two
# neighbours at the second spacing of the table.
source $::env(PLATFORM_DIR)/setRC.tcl
proc read_rc_rules {path} {
    set rules [dict create]
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    for {set i 0} {$i < [llength $lines]} {incr i} {
        if {![regexp {^Metal (\d+) (RESOVER|OVER) 0$} [lindex $lines $i] -> metal table]} continue
        set first [lindex $lines [expr {$i + 2}]]
        set second [lindex $lines [expr {$i + 3}]]
        if {$table eq "RESOVER"} {
            dict set rules $metal resistance [lindex $first 3]
        } else {
            dict set rules $metal capacitance [expr {2 * [lindex $second 1] + [lindex $second 2]}]
        }
    }
    return $rules
}
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set nominal_rules [read_rc_rules $rc_rules_dir/rules.openrcx.sky130A.nom.calibre]
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_layers [regexp -all -inline -line {^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)} \
    [read $platform_rc]]
close $platform_rc
set tech [ord::get_db_tech]
foreach {corner rc} {slow max fast min} {
    set rules [read_rc_rules $rc_rules_dir/rules.openrcx.sky130A.$rc.calibre]
    foreach {line layer capacitance resistance} $platform_layers {
        set metal [[$tech findLayer $layer] getRoutingLevel]
        set resistance_scale [expr {[dict get $rules $metal resistance] / [dict get $nominal_rules $metal resistance]}]
        set capacitance_scale [expr {[dict get $rules $metal capacitance] / [dict get $nominal_rules $metal capacitance]}]
        set_layer_rc -corner $corner -layer $layer -capacitance [expr {$capacitance * $capacitance_scale}] \
            -resistance [expr {$resistance * $resistance_scale}]
    }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
