# Standalone hand-off constraints of one mode

set source_sdc $::env(HANDOFF_SOURCE)
set layout $::env(HANDOFF_LAYOUT)
set spef_pattern $::env(HANDOFF_SPEF)
set out_sdc $::env(HANDOFF_OUT)
set helper /opt/signoff/sdc.tcl

# Read the routed layout at both corners with its hand-off parasitics
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $layout
set kit_corners {}
foreach corner {slow fast} {
    read_spef -corner $corner [string map [list CORNER $corner] $spef_pattern]
    regexp {__([^_]+_[^_]+_[^_.]+)\.lib$} $::env([string toupper $corner]_LIB) -> kit_corner
    dict set kit_corners $corner $kit_corner
}

# Resolve the port delay references with both corners loaded
# The sign-off's helper, which the source constraints call, then picks for each
# clock the register nearest the mean arrival at both corners together.
set clock_tree_built 1
read_sdc $source_sdc

# Note each clock's reference pin, its arrival and the mean at each corner
set references {}
set notes {}
foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
    set pin [lindex [at_mean_arrival $clock] end]
    if {$pin eq $clock} {
        error "$clock has no reference register"
    }
    set pin_name [get_full_name $pin]
    dict set references $clock $pin_name
    lappend notes "#   $clock: $pin_name"
    foreach corner {slow fast} {
        set mean [mean_clock_arrival $clock $corner]
        with_output_to_variable arrivals [list report_arrival -scene $corner -digits 6 $pin]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrivals -> early late]} {
            error "no rising arrival of $clock at $pin_name at the $corner corner"
        }
        set arrival [expr {($early + $late) / 2}]
        set deviation [expr {($arrival - $mean) * 1000}]
        lappend notes [format "#     %s: %.4f ns, mean %.4f ns (%+.1f ps)" [dict get $kit_corners $corner] $arrival \
            $mean $deviation]
        puts [format "Reference of %s at %s: %s, %.4f ns, mean %.4f ns, %+.1f ps" $clock \
            [dict get $kit_corners $corner] $pin_name $arrival $mean $deviation]
    }
}

proc read_lines {path} {
    set file [open $path]
    set lines [split [read -nonewline $file] \n]
    close $file
    return $lines
}

proc is_command {line} {
    expr {![regexp {^\s*(#|$)} $line]}
}

# Put one value of the ECO into the base's line that it overrides
# The line must differ from the base's in that value alone. Where the base sets
# it through a variable, the variable's own line takes the value.
proc apply_override {body override} {
    set matches {}
    for {set index 0} {$index < [llength $body]} {incr index} {
        set line [lindex $body $index]
        if {![is_command $line] || ![string is list $line] || [llength $line] != [llength $override]} continue
        set differing {}
        for {set word 0} {$word < [llength $line]} {incr word} {
            if {[lindex $line $word] ne [lindex $override $word]} {
                lappend differing $word
            }
        }
        if {[llength $differing] == 1 && $differing != 0 && [string is double -strict [lindex $override $differing]]} {
            lappend matches [list $index $differing]
        }
    }
    if {[llength $matches] != 1} {
        error "ECO line \"$override\" matches [llength $matches] lines of the base"
    }
    lassign [lindex $matches 0] index word
    set old [lindex $body $index $word]
    set new [lindex $override $word]
    if {[regexp {^\$(\w+)$} $old -> variable]} {
        set index [lsearch -all -regexp $body "^set $variable "]
        if {[llength $index] != 1} {
            error "the base sets $variable [llength $index] times"
        }
        set old [lindex $body $index 2]
        return [lreplace $body $index $index "set $variable $new ;# ECO target, $old in the base"]
    }
    set line [lindex $body $index]
    set line [string map [list " $old " " $new "] $line]
    return [lreplace $body $index $index "$line ;# ECO target, $old in the base"]
}

# Read the source, with the base in place of the ECO's source line
set lines [read_lines $source_sdc]
set title [lindex $lines 0]
set body [lrange $lines 1 end]
set sources [list $source_sdc]
set base_index [lsearch -regexp $body {^source\s+[^/]}]
if {$base_index >= 0} {
    set base [lindex $body $base_index 1]
    lappend sources $base
    foreach line [lrange $body 0 $base_index-1] {
        if {[is_command $line]} {
            error "$source_sdc has a command before its source line: $line"
        }
    }
    set overrides [lmap line [lrange $body $base_index+1 end] { if {![is_command $line]} continue; set line }]
    set body [lrange [read_lines $base] 1 end]
    foreach override $overrides {
        set body [apply_override $body $override]
    }
}

# Drop the environment override and the comment above it
set kept {}
for {set index 0} {$index < [llength $body]} {incr index} {
    set line [lindex $body $index]
    if {![regexp {::env\(} $line]} {
        lappend kept $line
        continue
    }
    set command $line
    while {![info complete $command]} {
        incr index
        append command \n [lindex $body $index]
    }
    while {[llength $kept] && [regexp {^\s*#} [lindex $kept end]]} {
        set kept [lrange $kept 0 end-1]
    }
    if {[lindex $kept end] eq "" && [lindex $body $index+1] eq ""} {
        set kept [lrange $kept 0 end-1]
    }
}
set body $kept

# Write the references out in place of the helper
set reference_block [list \
    "# Clock tree and port delay references" \
    "# The clock tree is built, so its latency is propagated. The port delays of" \
    "# each clock count from the clock pin of one of its registers, the one whose" \
    "# arrival (midway between early and late) is nearest the mean arrival of the" \
    "# clock's registers at both corners. Sign-off takes the nearest register at" \
    "# each corner on its own, which can differ from this one by the deviation" \
    "# given." \
    {*}$notes \
    "set_propagated_clock \[all_clocks\]"]
set text {}
foreach line $body {
    if {[regexp {^\s*source\s+(\S+)} $line -> file]} {
        if {$file ne $helper} {
            error "$source_sdc sources $file"
        }
        lappend text {*}$reference_block
        continue
    }
    dict for {clock pin} $references {
        set line [string map [list "{*}\[at_mean_arrival $clock\]" "-clock $clock -reference_pin \[get_pins {$pin}\]"] $line]
    }
    lappend text $line
}
foreach line $text {
    if {[is_command $line] && [regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|::env|^\s*source\s} $line]} {
        error "left in the hand-off constraints: $line"
    }
}
if {![info complete [join $text \n]]} {
    error "the hand-off constraints are not complete Tcl"
}

# Head the file with its source and layout
set layout_hash [lindex [exec sha256sum $layout] 0]
set header [list \
    "$title, hand-off constraints" \
    "# Generated by flow/handoff_sdc.tcl" \
    "# Source: [join $sources {, }]" \
    "# Layout: $layout (sha256 [string range $layout_hash 0 15])" \
    "# Clock arrivals: [join [lmap corner {slow fast} { string map [list CORNER $corner] $spef_pattern }] {, }]"]
set file [open $out_sdc w]
puts $file [join [concat $header $text] \n]
close $file
puts "Hand-off constraints written to $out_sdc"
