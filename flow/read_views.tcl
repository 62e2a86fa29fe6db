# Hand-off views read back

package require json
source [file join [file dirname [info script]] judge.tcl]

set kind $::env(READ_KIND)
set mode $::env(READ_MODE)
set corner $::env(READ_CORNER)
set view $::env(READ_VIEW)
set sdc $::env(READ_SDC)
set out_dir $::env(READ_OUT)
set design_top sylph_rpe
set cell_lib $::env([string toupper $corner]_LIB)
regexp {__([^_]+_[^_]+_[^_.]+)\.lib$} $cell_lib -> kit_corner
set limit 0.010

# Stop at a file that cannot be read
proc need {path} {
    if {![file readable $path]} {
        puts "FAIL read: cannot read $path"
        exit 1
    }
    puts "Reading $path"
    return $path
}

# Read constraints with source refused
# The session holds the views and the kit alone, so constraints that source a
# file of their own or read the environment fail here.
proc read_constraints {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {[regexp -line {^[^#]*env\(.*$} $text line]} {
        judge 0 sdc "$path reads the environment: [string trim $line]"
    }
    rename source source_refused
    proc source {args} {
        error "sources [lindex $args end], which the views do not hold"
    }
    set failed [catch {read_sdc $path} message]
    rename source {}
    rename source_refused source
    if {$failed} {
        puts "FAIL sdc: cannot read $path: $message"
        exit 1
    }
}

# Slack of a port or pin, or INF where no timed path meets it
proc port_slack {object side} {
    set slack [get_property $object slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return INF
    }
    return $slack
}

# Slack of the worst timed path to a port or pin, or INF where none meets it
# The pin's own slack property can differ from the worst reported path by a
# few femtoseconds where an input delay counts from a reference pin, and the
# sign-off lists the reported paths.
proc path_slack {object side} {
    set slack INF
    foreach path [find_timing_paths -to $object -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "INF" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

proc signed {value} {
    if {$value eq "INF"} {
        return INF
    }
    format %+.3f $value
}

proc read_table {path} {
    set table [dict create]
    set file [open [need $path]]
    foreach line [split [string trim [read $file]] \n] {
        dict set table {*}$line
    }
    close $file
    return $table
}

# Check that the parasitics cover every net with a load
# The timer leaves the nets of tie cells without parasitics, and outputs that
# drive no load (unused SRAM data and carry outputs) have none either.
proc check_annotation {item} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        judge 0 $item "no annotation report"
        return
    }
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
    judge [expr {[llength $unannotated] == 0 && $partial == 0}] $item \
        "[llength $unannotated] drivers unannotated ([lrange $unannotated 0 4]), $partial partially, besides $ties tie cells and $open_outputs open outputs"
}

# Setup and hold slack of every data port
# Clock ports and ports that the mode holds constant are left out.
proc write_port_slacks {path} {
    set file [open $path w]
    set ports [[sta::top_instance] pin_iterator]
    while {[$ports has_next]} {
        set pin [$ports next]
        if {[sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
        puts $file [list [get_full_name $pin] [list [port_slack $pin max] [port_slack $pin min]]]
    }
    $ports finish
    close $file
}

# Reference pin of each clock in the hand-off constraints
proc reference_pins {path} {
    set file [open [need $path]]
    set text [read $file]
    close $file
    set pins [dict create]
    foreach {match clock pin} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
        dict set pins $clock $pin
    }
    return $pins
}

# Ports by interface and the clock that their delays count from in the func mode
# The scan inputs and outputs and the resets are bounded there by a maximum
# delay that ignores the clock's latency, so they have no such clock.
set port_groups {
    "stripe link inputs" core_clk {stripe_valid stripe_column* stripe_row* stripe_intensity*}
    "stripe credit" core_clk {stripe_credit}
    "wear ready" core_clk {wear_ready}
    "wear stream outputs" core_clk {wear_valid wear_data*}
    "ring inputs" ring_clk {ring_in_valid ring_in_data*}
    "ring outputs" ring_clk {ring_out_valid ring_out_data*}
    "reset inputs" {} {core_rst_n ring_rst_n}
    "scan enable" {} {scan_en}
    "scan inputs" {} {scan_in*}
    "scan outputs" {} {scan_out*}
}
set reference_file $out_dir/ports-reference-$mode-$corner.txt
set block_file $out_dir/ports-block-$mode-$corner.txt
set clocks_file $out_dir/clocks-$mode-$corner.txt

if {$kind eq "reference"} {
    set signoff_dir $::env(READ_SIGNOFF)
    set timing_dir $signoff_dir/timing/$mode/$kit_corner
    puts "Sign-off reference of $design_top at $kit_corner, $mode mode, from $signoff_dir"

    # Read the netlist with the sign-off's own parasitics and resolved constraints
    # The sign-off writes its constraints with loads in fF, its session's unit.
    read_liberty [need $cell_lib]
    read_liberty [need $::env(KIT_SRAM_LIB)]
    read_verilog [need $view.v]
    link_design $design_top
    read_spef [need $signoff_dir/parasitics/$kit_corner.spef]
    check_annotation parasitics/reference
    set_cmd_units -capacitance fF
    read_constraints [need $timing_dir/effective.sdc]

    # Compare the worst slacks and every endpoint on a port path with the
    # sign-off's own
    # The sign-off lists each endpoint's worst path in every path group, so an
    # endpoint's slack is the least of its lines.
    set worst [dict create]
    set endpoints [dict create]
    set port_endpoints [dict create]
    set references [dict create]
    set facts [open [need $timing_dir/sta.tsv]]
    while {[gets $facts line] >= 0} {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            worst {
                dict set worst [lindex $fields 1] [lindex $fields 2]
            }
            reference {
                dict set references [lindex $fields 1] [lindex $fields 2]
            }
            slack {
                lassign $fields - side - - slack end start
                set key [list $side $end]
                if {![dict exists $endpoints $key] || $slack < [dict get $endpoints $key]} {
                    dict set endpoints $key $slack
                }
                if {![string match */* $end] || ![string match */* $start]} {
                    dict set port_endpoints $key 1
                }
            }
        }
    }
    close $facts
    foreach {check side} {setup max hold min} {
        if {![dict exists $worst $side]} {
            judge 0 reference/$check "no worst $side slack in $timing_dir/sta.tsv"
            continue
        }
        set slack [worst_slack -$side]
        set signed_off [dict get $worst $side]
        judge [expr {abs($slack - $signed_off) < 1e-5}] reference/$check \
            [format "worst %s slack %+.6f ns, sign-off %+.6f ns" $check $slack $signed_off]
    }
    set largest 0.0
    set largest_endpoint ""
    set unmatched {}
    foreach key [dict keys $port_endpoints] {
        lassign $key side end
        if {[string match */* $end]} {
            set object [get_pins -quiet $end]
        } else {
            set object [get_ports -quiet $end]
        }
        if {$object eq ""} {
            lappend unmatched $end
            continue
        }
        set slack [path_slack $object $side]
        if {$slack eq "INF"} {
            lappend unmatched $end
            continue
        }
        set difference [expr {$slack - [dict get $endpoints $key]}]
        if {$largest_endpoint eq "" || abs($difference) > abs($largest)} {
            set largest $difference
            set largest_endpoint "$side at $end"
        }
    }
    judge [expr {[dict size $port_endpoints] > 0 && [llength $unmatched] == 0 && abs($largest) < 1e-5}] reference/ports \
        [format "%d endpoints of sign-off paths from or to a port, %d not found (%s), largest difference %+.6f ns (%s)" \
            [dict size $port_endpoints] [llength $unmatched] [lrange $unmatched 0 4] $largest $largest_endpoint]

    # Compare the sign-off's reference registers with the hand-off constraints'
    # Both count at the late arrival for setup and the early one for hold.
    set handoff_pins [reference_pins $sdc]
    foreach clock [lsort [dict keys $handoff_pins]] {
        if {![dict exists $references $clock]} {
            judge 0 reference/$clock "no sign-off reference for $clock in $timing_dir/sta.tsv"
            continue
        }
        set signed_off [get_pins [dict get $references $clock]]
        set handoff [get_pins [dict get $handoff_pins $clock]]
        set late [expr {([get_property $handoff arrival_max_rise] - [get_property $signed_off arrival_max_rise]) * 1000}]
        set early [expr {([get_property $handoff arrival_min_rise] - [get_property $signed_off arrival_min_rise]) * 1000}]
        puts [format "FIGURE %s reference at %s: sign-off %s, hand-off %s, late %+.1f ps, early %+.1f ps" \
            $clock $kit_corner [get_full_name $signed_off] [get_full_name $handoff] $late $early]
    }

    write_port_slacks $reference_file
    puts "Port slacks written to $reference_file"
} elseif {$kind eq "block"} {
    puts "Block $design_top at $kit_corner, $mode mode, from its views"

    # Read the kit's cells, the SRAM, the netlist, its parasitics and the
    # hand-off constraints of the mode, and nothing else
    read_liberty [need $cell_lib]
    read_liberty [need $::env(KIT_SRAM_LIB)]
    read_verilog [need $view.v]
    link_design $design_top
    read_spef [need ${view}_$corner.spef]
    read_constraints [need $sdc]
    check_annotation parasitics

    # Check that the sign-off report is of the same layout
    set report_path $::env(READ_SIGNOFF)/report.json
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

    # Compare the worst slack with the sign-off report's
    foreach {check side} {setup max hold min} {
        set slack [worst_slack -$side]
        set key ${check}_slack_${mode}_${kit_corner}_ns
        if {![dict exists $report figures $key]} {
            judge 0 $check [format "read back %+.3f ns, no sign-off figure %s" $slack $key]
            continue
        }
        set signed_off [dict get $report figures $key]
        puts [format "FIGURE %s at %s, %s: read back %+.3f ns, sign-off %+.3f ns, difference %+.3f ns" \
            $check $kit_corner $mode $slack $signed_off [expr {$slack - $signed_off}]]
    }

    # Compare every port's setup and hold slack with the sign-off reference's
    write_port_slacks $block_file
    puts "Port slacks written to $block_file"
    set reference [read_table $reference_file]
    set block [read_table $block_file]
    set over {}
    set untimed {}
    set missing {}
    set largest {setup {0.0 ""} hold {0.0 ""}}
    foreach port [lsort -dictionary [lsort -unique [concat [dict keys $reference] [dict keys $block]]]] {
        if {![dict exists $reference $port] || ![dict exists $block $port]} {
            lappend missing $port
            continue
        }
        foreach {check index} {setup 0 hold 1} {
            set signed_off [lindex [dict get $reference $port] $index]
            set own [lindex [dict get $block $port] $index]
            if {($signed_off eq "INF") != ($own eq "INF")} {
                lappend untimed "$port $check"
                continue
            }
            if {$own eq "INF"} continue
            set difference [expr {$own - $signed_off}]
            if {abs($difference) > abs([lindex [dict get $largest $check] 0])} {
                dict set largest $check [list $difference $port]
            }
            if {abs($difference) > $limit} {
                lappend over [format "%s %s %+.3f" $port $check $difference]
            }
        }
    }
    foreach {group clock patterns} $port_groups {
        set ports [lmap object [get_ports -quiet $patterns] { get_full_name $object }]
        foreach {check index} {setup 0 hold 1} {
            set signed_worst INF
            set own_worst INF
            set group_largest 0.0
            set largest_port ""
            foreach port $ports {
                if {![dict exists $reference $port] || ![dict exists $block $port]} continue
                set signed_off [lindex [dict get $reference $port] $index]
                set own [lindex [dict get $block $port] $index]
                if {$signed_off ne "INF" && ($signed_worst eq "INF" || $signed_off < $signed_worst)} {
                    set signed_worst $signed_off
                }
                if {$own ne "INF" && ($own_worst eq "INF" || $own < $own_worst)} {
                    set own_worst $own
                }
                if {$signed_off ne "INF" && $own ne "INF" && ($largest_port eq "" || abs($own - $signed_off) > abs($group_largest))} {
                    set group_largest [expr {$own - $signed_off}]
                    set largest_port $port
                }
            }
            if {$signed_worst eq "INF" && $own_worst eq "INF"} continue
            puts [format "FIGURE %s %s at %s, %s: sign-off %s ns, read back %s ns, largest difference on one port %s ns (%s)" \
                $group $check $kit_corner $mode [signed $signed_worst] [signed $own_worst] [signed $group_largest] \
                $largest_port]
        }
    }
    lassign [dict get $largest setup] setup_largest setup_port
    lassign [dict get $largest hold] hold_largest hold_port
    judge [expr {[dict size $reference] > 0 && [llength $over] == 0 && [llength $untimed] == 0 && [llength $missing] == 0}] \
        ports/$mode/$kit_corner [format "%d ports, largest setup difference %+.4f ns (%s), hold %+.4f ns (%s), limit %.3f ns;\
            %d over (%s), %d timed on one side only (%s), %d on one side only (%s)" \
            [dict size $reference] $setup_largest $setup_port $hold_largest $hold_port $limit \
            [llength $over] [lrange $over 0 4] [llength $untimed] [lrange $untimed 0 4] [llength $missing] \
            [lrange $missing 0 4]]

    # Keep the arrival at each clock's reference register for the view's comparison
    set clocks [open $clocks_file w]
    dict for {clock name} [reference_pins $sdc] {
        set pin [get_pins $name]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        puts $clocks [list $clock [list $late $early]]
        puts [format "Port delays on %s count from %s, at %.3f ns late and %.3f ns early" $clock $name $late $early]
    }
    close $clocks
} else {
    puts "Timing view of $design_top at $kit_corner in a wrapper, $mode mode"

    # Read the kit's cells for the SDC's driving cell, and the block's view
    read_liberty [need $cell_lib]
    read_liberty [need ${view}_$corner.lib]
    read_verilog [need $::env(READ_WRAPPER)]
    link_design sylph_rpe_wrapper

    # Constrain the wrapper's ports as the block's, without the reference pins
    # The wrapper holds no register, so its port delays count from the clock's
    # edge at the port. The SDC's derates stay on, because the view's delay arcs
    # are nominal, and only its checks carry the block's derates.
    set file [open [need $sdc]]
    set text [read $file]
    close $file
    set wrapper_sdc $out_dir/wrapper-$mode.sdc
    set file [open $wrapper_sdc w]
    puts -nonewline $file [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {}]
    close $file
    read_constraints $wrapper_sdc

    # Read the block's figures
    set block [read_table $block_file]
    set clock_arrivals [read_table $clocks_file]
    set missing {}
    foreach port [dict keys $block] {
        if {[get_ports -quiet $port] eq ""} {
            lappend missing $port
        }
    }
    judge [expr {[llength $missing] == 0}] ports \
        "[expr {[dict size $block] - [llength $missing]}] of [dict size $block] block ports on the view"

    # Compare each port's slack with the block's
    # The block's port delays count from the reference register's arrival, late
    # for setup and early for hold. The view's slack is shifted by that arrival
    # before the comparison.
    set untimed {}
    foreach {group clock patterns} $port_groups {
        set late 0.0
        set early 0.0
        if {$clock ne ""} {
            lassign [dict get $clock_arrivals $clock] late early
        }
        foreach {check side index} {setup max 0 hold min 1} {
            set block_worst INF
            set view_worst INF
            set largest 0.0
            set largest_port ""
            foreach object [get_ports -quiet $patterns] {
                set port [get_full_name $object]
                if {![dict exists $block $port]} continue
                set block_slack [lindex [dict get $block $port] $index]
                set own [port_slack $object $side]
                if {$block_slack ne "INF" && $own eq "INF"} {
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
                if {$block_slack ne "INF" && ($block_worst eq "INF" || $block_slack < $block_worst)} {
                    set block_worst $block_slack
                }
                if {$own ne "INF" && ($view_worst eq "INF" || $own < $view_worst)} {
                    set view_worst $own
                }
                if {$block_slack ne "INF" && $own ne "INF" && abs($own - $block_slack) > abs($largest)} {
                    set largest [expr {$own - $block_slack}]
                    set largest_port $port
                }
            }
            if {$block_worst eq "INF" && $view_worst eq "INF"} continue
            set difference INF
            if {$block_worst ne "INF" && $view_worst ne "INF"} {
                set difference [expr {$view_worst - $block_worst}]
            }
            puts [format "FIGURE view %s %s at %s: block %s ns, view %s ns, difference %s ns, largest on one port %s ns (%s)" \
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
