# Clock tree, hold padding and ECO load of the routed layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] judge.tcl]

# Limits
# Every clock pin is held to sign-off's window for port registers, so that the
# budgets counted from the mean arrival hold for any register.
set register_window 0.300
set macro_window 0.500
set hold_share_limit 8.0
set eco_cell_limit 1500
set eco_slew_limit 1.0
set eco_hold_uncertainty 0.060

# Load the routed layout with the parasitics of one corner
set corner $::env(CHECK_CORNER)
set layout $::env(LAYOUT_DEF)
puts "Reading $layout at the $corner corner"
source $flow_dir/load_corner.tcl
set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef [string map [list CORNER $corner] $::env(LAYOUT_SPEF)]

# Count the hold buffers against the cell area
# Repair names its hold buffers hold*, and delay cells serve no other purpose here.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(fill|tapvpwrvgnd|decap|diode)_} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] || [regexp {__(dlygate|dlymetal|clkdlybuf)} [$master getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
judge [expr {$hold_share < $hold_share_limit}] hold_share \
    [format "%d cells, %.1f of %.0f um2 (%.2f%%), under %.0f%%" $hold_cells $hold_area $cell_area $hold_share \
        $hold_share_limit]

# Measure insertion delay and skew of each tree
# Derates are taken off, so that the figures are the tree's own.
unset_timing_derate
foreach clock {core_clk ring_clk} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set latency [get_property $pin arrival_max_rise]
        if {[get_property [$pin instance] ref_name] eq $sram_master} {
            lappend macros [list $latency [get_full_name $pin]]
        } else {
            lappend registers [list $latency [get_full_name $pin]]
        }
    }
    set registers [lsort -real -index 0 $registers]
    set earliest [lindex $registers 0]
    set latest [lindex $registers end]
    set mean [expr {[tcl::mathop::+ {*}[lmap register $registers { lindex $register 0 }]] / [llength $registers]}]
    puts [format "Clock %s at %s: %d registers, insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" $clock $corner \
        [llength $registers] [lindex $earliest 0] [lindex $latest 0] $mean [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
    puts "  earliest [lindex $earliest 1], latest [lindex $latest 1]"
    set offset [expr {max($mean - [lindex $earliest 0], [lindex $latest 0] - $mean)}]
    judge [expr {$offset <= $register_window}] clock/$clock/$corner/registers \
        [format "%.3f ns from the mean at most, window %.3f ns" $offset $register_window]
    if {[llength $macros]} {
        set offset [tcl::mathfunc::max {*}[lmap macro $macros { expr {abs([lindex $macro 0] - $mean)} }]]
        judge [expr {$offset <= $macro_window}] clock/$clock/$corner/macros \
            [format "%d SRAM clock pins, %.3f ns from the registers' mean at most, window %.3f ns" [llength $macros] \
                $offset $macro_window]
    }
}

# Read the slew at every pin of the clock trees: buffers, gates and clock pins
set tree_pins 0
set worst_tree_slew {0.0 none}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        set slew [get_property $pin slew_max]
        incr tree_pins
        if {$slew > [lindex $worst_tree_slew 0]} {
            set worst_tree_slew [list $slew [get_full_name $pin]]
        }
    }
}
judge [expr {$tree_pins > 0 && [lindex $worst_tree_slew 0] <= $eco_slew_limit}] clock_tree_slew \
    [format "%d pins, worst %.3f ns at %s, limit %.1f ns" $tree_pins {*}$worst_tree_slew $eco_slew_limit]

# Count the nets and endpoints that the ECO must mend, under its own hold
# uncertainty and with the derates back
set ::env(HOLD_UNCERTAINTY) $eco_hold_uncertainty
read_sdc $::env(CHECK_SDC)
set_max_transition $eco_slew_limit [current_design]
set slow_nets [sta::max_slew_violation_count]
set narrow_hold [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    dict set narrow_hold [get_full_name [get_property $path endpoint]] 1
}
puts [format "FIGURE setup_wns_%s %.3f" $corner [worst_slack -max]]
puts [format "FIGURE hold_wns_60ps_%s %.3f" $corner [worst_slack -min]]
puts "FIGURE slew_over_1ns_$corner $slow_nets"
puts "FIGURE hold_under_60ps_$corner [dict size $narrow_hold]"

# Hold the ECO revision to its own targets, and the base to what the ECO can mend
if {[info exists ::env(ROUTED_TARGETS)] && $::env(ROUTED_TARGETS) eq "eco"} {
    judge [expr {$slow_nets == 0 && [dict size $narrow_hold] == 0}] eco_targets \
        "$slow_nets pins over $eco_slew_limit ns and [dict size $narrow_hold] endpoints under 60 ps of hold, none allowed"
} else {
    set eco_load [expr {$slow_nets + [dict size $narrow_hold]}]
    judge [expr {$eco_load <= $eco_cell_limit}] eco_load \
        "$slow_nets pins over $eco_slew_limit ns and [dict size $narrow_hold] endpoints under 60 ps of hold, at most $eco_cell_limit"
}

if {$failures} {
    puts "FAIL routed check: $failures items"
    exit 1
}
puts "PASS routed check"
