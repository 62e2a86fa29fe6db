# Scan chain trace

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scan_chains.tcl NETLIST OUT_DIR"
    exit 2
}
lassign $argv netlist out_dir

# Read the chain plan from the layout settings, apart from this script's variables
set settings [interp create]
$settings eval {
    proc set_thread_count {count} {}
    if {![info exists ::env(FLOW_OUT)]} {
        set ::env(FLOW_OUT) .
    }
}
$settings eval [list source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]]
set scan_chains [$settings eval {set scan_chains}]
set scan_chain_limit [$settings eval {set scan_chain_limit}]
interp delete $settings

proc plain {name} {
    string trim [string map {\\ ""} $name]
}

# Read ports and instances of the flat netlist
puts "Reading $netlist"
set handle [open $netlist]
set text [read $handle]
close $handle

set inputs [dict create]
set cells [dict create]
set pins [dict create]
set driver [dict create]
set output_pins {X Y Q Q_N GCLK HI LO COUT SUM}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> high low name]} {
        if {$high eq ""} {
            dict set inputs $name 1
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} {
                dict set inputs "$name\[$bit\]" 1
            }
        }
        continue
    }
    if {![regexp {^(sky130_\S+)\s+(\S+)\s*\((.*)\)$} $statement -> cell name body]} continue
    set name [plain $name]
    dict set cells $name $cell
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        set net [plain $net]
        dict set pins $name $pin $net
        if {$pin in $output_pins && $net ne ""} {
            dict set driver $net [list $name $pin]
        }
    }
}
unset text
puts "Read [dict size $cells] instances"

# Cell kinds on scan and clock paths
proc kind {cell} {
    switch -regexp -- $cell {
        {__sdf[a-z]*_\d+$} { return scan }
        {__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} { return buffer }
        {__(inv|clkinv|clkinvlp|bufinv)_\d+$} { return inverter }
        {__sdlclkp_\d+$} { return gate }
        {__conb_\d+$} { return tie }
        default { return other }
    }
}

# Follow a net back through buffers and inverters to its source
# Returns a list of the source kind, its name and the number of inversions.
proc source_of {net} {
    global driver inputs cells pins
    set inversions 0
    for {set depth 0} {$depth < 100} {incr depth} {
        if {[dict exists $inputs $net]} {
            return [list port $net $inversions]
        }
        if {[regexp {^1'b([01])$} $net -> value]} {
            return [list constant $value $inversions]
        }
        if {![dict exists $driver $net]} {
            return [list undriven $net $inversions]
        }
        lassign [dict get $driver $net] inst pin
        set cell [dict get $cells $inst]
        switch [kind $cell] {
            buffer {
                set net [dict get $pins $inst A]
            }
            inverter {
                set net [dict get $pins $inst A]
                incr inversions
            }
            gate {
                set net [dict get $pins $inst CLK]
            }
            scan {
                if {$pin ne "Q"} {
                    return [list other "$inst/$pin" $inversions]
                }
                return [list flop $inst $inversions]
            }
            tie {
                return [list constant [expr {$pin eq "HI"}] $inversions]
            }
            default {
                return [list other "$inst ($cell)" $inversions]
            }
        }
    }
    return [list other "$net (too deep)" $inversions]
}

# Count the scan flip-flops of each clock
set flop_clock [dict create]
set domain_count [dict create]
set falling_edge 0
dict for {inst cell} $cells {
    if {[kind $cell] ne "scan"} continue
    lassign [source_of [dict get $pins $inst CLK]] source clock inversions
    if {$source ne "port"} {
        set clock "none"
    }
    if {$inversions % 2} {
        puts "FAIL $inst: clocked on the falling edge of $clock"
        incr falling_edge
    }
    dict set flop_clock $inst $clock
    dict incr domain_count $clock
}
dict for {clock count} $domain_count {
    puts "Scan flip-flops on $clock: $count"
}

# Trace each chain from scan_out back to scan_in
set failures $falling_edge
set on_chain [dict create]
set table {}
dict for {planned_clock chains} $scan_chains {
    foreach chain $chains {
        set problems {}
        set members {}
        set inversions 0
        set net "scan_out\[$chain\]"
        while {1} {
            lassign [source_of $net] source name count
            incr inversions $count
            if {$source ne "flop"} break
            if {[dict exists $on_chain $name]} {
                lappend problems "meets $name of chain [dict get $on_chain $name]"
                break
            }
            dict set on_chain $name $chain
            lappend members $name
            set net [dict get $pins $name SCD]
        }
        if {$source ne "port" || $name ne "scan_in\[$chain\]"} {
            lappend problems "starts at $source $name"
        }
        set clocks [lsort -unique [lmap member $members { dict get $flop_clock $member }]]
        if {$clocks ne [list $planned_clock]} {
            lappend problems "clocked by [join $clocks { and }] where $planned_clock is planned"
        }
        set length [llength $members]
        if {$length > $scan_chain_limit} {
            lappend problems "longer than $scan_chain_limit flip-flops"
        }
        set line [format "chain %2d: %4d flip-flops on %s" $chain $length $planned_clock]
        if {$inversions % 2} {
            append line ", inverted"
        }
        if {[llength $problems]} {
            puts "FAIL $line, [join $problems {, }]"
            incr failures
        } else {
            puts "PASS $line"
        }
        lappend table $chain $length [expr {$planned_clock eq "ring_clk"}] [expr {$inversions % 2}] \
            [lreverse $members]
    }
}

# Every scan flip-flop is on one chain
set unchained [expr {[dict size $flop_clock] - [dict size $on_chain]}]
if {$unchained} {
    puts "FAIL $unchained of [dict size $flop_clock] scan flip-flops on no chain"
    incr failures
} else {
    puts "PASS all [dict size $flop_clock] scan flip-flops on a chain"
}

# Write the chain table for the testbench and the member list
file mkdir $out_dir
set count [expr {[llength $table] / 5}]
set lengths [lrepeat $count 0]
set ring [lrepeat $count 0]
set inverted [lrepeat $count 0]
set handle [open [file join $out_dir chains.txt] w]
foreach {chain length on_ring inversions members} $table {
    lset lengths $chain $length
    lset ring $chain $on_ring
    lset inverted $chain $inversions
    foreach member $members {
        puts $handle "$chain $member"
    }
}
close $handle

set handle [open [file join $out_dir scan_chains.svh] w]
puts $handle "localparam int CHAIN_COUNT = $count;"
puts $handle "localparam int CHAIN_LIMIT = $scan_chain_limit;"
puts $handle "localparam int TRACED_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $handle "localparam bit ON_RING_CLOCK \[CHAIN_COUNT\] = '{[join $ring {, }]};"
puts $handle "localparam bit INVERTED \[CHAIN_COUNT\] = '{[join $inverted {, }]};"
close $handle
puts "Wrote [file join $out_dir scan_chains.svh]"

if {$failures} {
    puts "FAIL scan trace: $failures items"
    exit 1
}
puts "PASS scan trace"
