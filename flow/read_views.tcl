# Hand-off views read back

package require json
source [file join [file dirname [info script]] judge.tcl]

set kind $::env(READ_KIND)
set corner $::env(READ_CORNER)
set view $::env(READ_VIEW)
set out_dir $::env(READ_OUT)
set design_top sylph_rpe
set cell_lib $::env([string toupper $corner]_LIB)
regexp {__([^_]+_[^_]+_[^_.]+)\.lib$} $cell_lib -> kit_corner

# Stop at a view that cannot be read
proc need {path} {
    if {![file readable $path]} {
        puts "FAIL read: cannot read $path"
        exit 1
    }
    puts "Reading $path"
    return $path
}

# Slack of a port, or INF where no timed path meets it
proc port_slack {port side} {
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return INF
    }
    return $slack
}

proc signed {value} {
    if {$value eq "INF"} {
        return INF
    }
    format %+.3f $value
}

# Ports by interface and the clock that their delays count from
# The scan inputs and outputs and the resets are bounded by a maximum delay that
# ignores the clock's latency, so they have no such clock.
set port_groups {
    "stripe link inputs" core_clk {stripe_valid stripe_column* stripe_row* stripe_intensity*}
    "stripe credit" core_clk {stripe_credit}
    "wear ready" core_clk {wear_ready}
    "wear stream outputs" core_clk {wear_valid wear_data*}
    "ring inputs" ring_clk {ring_in_valid ring_in_data*}
    "ring outputs" ring_clk {ring_out_valid ring_out_data*}
    "reset inputs" {} {core_rst_n ring_rst_n}
    "scan inputs" {} {scan_in*}
    "scan outputs" {} {scan_out*}
}
set figures_file $out_dir/ports_$corner.txt

if {$kind eq "block"} {
    puts "Block $design_top at $kit_corner from its netlist and parasitics"

    # Read the kit's cells, the SRAM, the netlist and its parasitics
    read_liberty [need $cell_lib]
    read_liberty [need $::env(SRAM_LIB)]
    read_verilog [need $view.v]
    link_design $design_top
    read_spef [need ${view}_$corner.spef]

    # Check that the parasitics cover every net with a load
    # The timer leaves the nets of tie cells without parasitics, and outputs
    # that drive no load (unused SRAM data and carry outputs) have none either.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
    set unannotated {}
    set ties 0
    set open_outputs 0
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins $name]
        set net [get_nets -quiet -of_objects $pin]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            incr ties
        } elseif {$net in {"" NULL} || [llength [concat [get_pins -of_objects $net] [get_ports -quiet -of_objects $net]]] < 2} {
            incr open_outputs
        } else {
            lappend unannotated $name
        }
    }
    judge [expr {[llength $unannotated] == 0 && $partial == 0}] parasitics \
        "[llength $unannotated] drivers unannotated ([lrange $unannotated 0 4]), $partial partially, besides $ties tie cells and $open_outputs open outputs"

    # Read the functional constraints
    # The port budgets count from the mean arrival at the block's registers,
    # which the SDC finds only with the tree's latency propagated.
    set clock_tree_built 1
    read_sdc [need $::env(READ_SDC)]
    set_propagated_clock [all_clocks]

    # Compare the worst slack with the sign-off's of the same layout
    # Without a sign-off report the comparison fails, but the port slacks are
    # still kept for the view's comparison.
    set report_path $::env(READ_REPORT)
    set report [dict create name none verdict none inputs {} figures {}]
    if {[file readable $report_path]} {
        puts "Reading $report_path"
        set report_file [open $report_path]
        set report [json::json2dict [read $report_file]]
        close $report_file
    }
    set layout $::env(READ_LAYOUT)
    set layout_hash [lindex [exec sha256sum [need $layout]] 0]
    set signed_hash none
    if {[dict exists $report inputs $layout]} {
        set signed_hash [dict get $report inputs $layout]
    }
    judge [expr {$layout_hash eq $signed_hash}] layout \
        "$layout [string range $layout_hash 0 11], sign-off [dict get $report name] ([dict get $report verdict]) of [string range $signed_hash 0 11] in $report_path"
    foreach {check side} {setup max hold min} {
        set slack [worst_slack -$side]
        set key ${check}_slack_func_${kit_corner}_ns
        if {![dict exists $report figures $key]} {
            judge 0 $check [format "read back %+.3f ns, no sign-off figure %s" $slack $key]
            continue
        }
        set reference [dict get $report figures $key]
        puts [format "FIGURE %s at %s, func: read back %+.3f ns, sign-off %+.3f ns, difference %+.3f ns" \
            $check $kit_corner $slack $reference [expr {$slack - $reference}]]
    }

    # Keep the arrival at each clock's reference register and each port's slack
    set figures [open $figures_file w]
    foreach clock {core_clk ring_clk} {
        set reference [lindex [at_mean_arrival $clock] end]
        set late [get_property $reference arrival_max_rise]
        set early [get_property $reference arrival_min_rise]
        puts $figures "clock $clock $late $early"
        puts [format "Port delays on %s count from %s, at %.3f ns late and %.3f ns early" \
            $clock [get_full_name $reference] $late $early]
    }
    foreach object [concat [all_inputs] [all_outputs]] {
        puts $figures "port [get_full_name $object] [port_slack $object max] [port_slack $object min]"
    }
    close $figures
    puts "Port slacks written to $figures_file"
} else {
    puts "Timing view of $design_top at $kit_corner in a wrapper"

    # Read the kit's cells for the SDC's driving cell, and the block's view
    read_liberty [need $cell_lib]
    read_liberty [need ${view}_$corner.lib]
    read_verilog [need $::env(READ_WRAPPER)]
    link_design sylph_rpe_wrapper

    # Constrain the wrapper's ports as the block's
    # The SDC's derates stay on, because the view's delay arcs are nominal, and
    # only its checks carry the block's derates.
    read_sdc [need $::env(READ_SDC)]
    set_propagated_clock [all_clocks]

    # Read the block's figures
    set block_slacks [dict create]
    set figures [open [need $figures_file]]
    foreach line [split [string trim [read $figures]] \n] {
        lassign $line type name first second
        dict set block_slacks $type $name [list $first $second]
    }
    close $figures
    set block_ports [dict keys [dict get $block_slacks port]]
    set missing {}
    foreach port $block_ports {
        if {[get_ports -quiet $port] eq ""} {
            lappend missing $port
        }
    }
    judge [expr {[llength $missing] == 0}] ports \
        "[expr {[llength $block_ports] - [llength $missing]}] of [llength $block_ports] block ports on the view"

    # Compare each port's slack with the block's
    # The wrapper holds no register, so its port delays count from the clock's
    # edge at the port, while the block's count from the reference register's
    # arrival, late for setup and early for hold. The view's slack is shifted by
    # that arrival before the comparison.
    set untimed {}
    foreach {group clock patterns} $port_groups {
        set late 0.0
        set early 0.0
        if {$clock ne ""} {
            lassign [dict get $block_slacks clock $clock] late early
        }
        foreach {check side index} {setup max 0 hold min 1} {
            set block_worst INF
            set view_worst INF
            set largest 0.0
            set largest_port ""
            foreach object [get_ports $patterns] {
                set port [get_full_name $object]
                if {![dict exists $block_slacks port $port]} continue
                set block [lindex [dict get $block_slacks port $port] $index]
                set own [port_slack $object $side]
                if {$block ne "INF" && $own eq "INF"} {
                    lappend untimed "$port $check"
                }
                if {$own ne "INF"} {
                    set shift [expr {$check eq "setup" ? $late : -$early}]
                    if {[get_property $object direction] eq "input"} {
                        set own [expr {$own - $shift}]
                    } else {
                        set own [expr {$own + $shift}]
                    }
                }
                if {$block ne "INF" && ($block_worst eq "INF" || $block < $block_worst)} {
                    set block_worst $block
                }
                if {$own ne "INF" && ($view_worst eq "INF" || $own < $view_worst)} {
                    set view_worst $own
                }
                if {$block ne "INF" && $own ne "INF" && abs($own - $block) > abs($largest)} {
                    set largest [expr {$own - $block}]
                    set largest_port $port
                }
            }
            if {$block_worst eq "INF" && $view_worst eq "INF"} {
                continue
            }
            set difference INF
            if {$block_worst ne "INF" && $view_worst ne "INF"} {
                set difference [expr {$view_worst - $block_worst}]
            }
            puts [format "FIGURE %s %s at %s: block %s ns, view %s ns, difference %s ns, largest on one port %s ns (%s)" \
                $group $check $kit_corner [signed $block_worst] [signed $view_worst] [signed $difference] \
                [signed $largest] $largest_port]
        }
    }
    judge [expr {[llength $untimed] == 0}] arcs \
        "[llength $untimed] port checks that the block times and the view does not ([lrange $untimed 0 4])"
}

if {$failures} {
    exit 1
}
