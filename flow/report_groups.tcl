# Worst paths by interface group

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] judge.tcl]

# Load the layout at one corner
set corner $::env(GROUP_CORNER)
set layout $::env(LAYOUT)
puts "Reading $layout at the $corner corner"
source $flow_dir/load_corner.tcl
# A placed layout has no clock tree yet, so its clocks stay ideal.
set placed [expr {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) eq "placement"}]
if {!$placed} {
    set clock_tree_built 1
}
read_sdc $::env(GROUP_SDC)
if {!$placed} {
    set_propagated_clock [all_clocks]
}

# Read the extracted parasitics, or estimate them from the global routes
# The estimate takes the platform's nominal wire values, not the max or min RC
# of the corner, and needs a database that still holds its global routes.
if {$placed} {
    set parasitics "placement estimate, ideal clocks"
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} elseif {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
    set parasitics [string map [list CORNER $corner] $::env(LAYOUT_SPEF)]
    read_spef $parasitics
} else {
    set parasitics "global-route estimate"
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -global_routing
}

# Setup at the slow corner, hold at the fast one
set path_delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $path_delay]
set library [file rootname [file tail $::env([string toupper $corner]_LIB)]]
set report [open $::env(GROUP_REPORT) w]
proc report_line {text} {
    global report
    puts $report $text
    puts $text
}
report_line "Worst $check path of each group, $library, $parasitics"
report_line [format "%-20s %6s %8s  %s" group pins slack "startpoint -> endpoint"]

# Worst 100 paths of each failing group, one per endpoint, where GROUP_PATHS names a file
set paths_file ""
if {[info exists ::env(GROUP_PATHS)]} {
    set paths_file [open $::env(GROUP_PATHS) w]
    puts $paths_file "Worst 100 $check paths of each failing group, $library, $parasitics"
}
set failing_groups 0

# Report the worst path of one group, or fail where its query matches nothing
proc report_worst_path {name direction objects} {
    global path_delay paths_file failing_groups
    if {![llength $objects]} {
        judge 0 group/$name "matches nothing"
        return
    }
    set paths [find_timing_paths -path_delay $path_delay -$direction $objects -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        judge 0 group/$name "[llength $objects] objects, no timed path"
        return
    }
    set path [lindex $paths 0]
    report_line [format "%-20s %6d %8.3f  %s -> %s" $name [llength $objects] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$paths_file eq "" || [get_property $path slack] >= 0.0} {
        return
    }
    incr failing_groups
    puts $paths_file "\n$name"
    foreach path [find_timing_paths -path_delay $path_delay -$direction $objects -group_path_count 100 \
        -endpoint_path_count 1 -sort_by_slack] {
        puts $paths_file [format "%8.3f  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# SRAM read data and inputs, one line per macro
set srams [dict create]
foreach sram [get_cells -filter "ref_name == $sram_master" *] {
    dict set srams [regsub {[./]u_macro$} [get_full_name $sram] ""] $sram
}
if {[dict size $srams] != 8} {
    judge 0 srams "[dict size $srams] instances of $sram_master, 8 expected"
}
foreach wrapper [lsort [dict keys $srams]] {
    report_worst_path "$wrapper dout" through [get_pins -of_objects [dict get $srams $wrapper] -filter "direction == output"]
}
foreach wrapper [lsort [dict keys $srams]] {
    set inputs [lmap pin [get_pins -of_objects [dict get $srams $wrapper] -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} continue
        set pin
    }]
    report_worst_path "$wrapper inputs" to $inputs
}

# Port groups
report_worst_path "stripe inputs" from [get_ports -quiet -filter "direction == input" stripe_*]
report_worst_path "stripe credit" to [get_ports -quiet -filter "direction == output" stripe_*]
report_worst_path "wear inputs" from [get_ports -quiet -filter "direction == input" wear_*]
report_worst_path "wear outputs" to [get_ports -quiet -filter "direction == output" wear_*]
report_worst_path "ring inputs" from [get_ports -quiet ring_in_*]
report_worst_path "ring outputs" to [get_ports -quiet ring_out_*]

# Data pins of the registers of the refiner's pose multipliers and of its
# distance and gradient interpolators
# Their scan inputs are left out, since those carry only the chain.
set refiner_groups {u_pose_* "refiner multipliers" u_interp_* "refiner interpolation"}
set refiner_pins [dict create]
foreach cell [all_registers -cells] {
    foreach {pattern name} $refiner_groups {
        if {[string match u_gn_refiner.$pattern [get_full_name $cell]]} {
            dict lappend refiner_pins $name {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
        }
    }
}
foreach {pattern name} $refiner_groups {
    report_worst_path $name to [expr {[dict exists $refiner_pins $name] ? [dict get $refiner_pins $name] : {}}]
}

# Enables of the clock gates, checked at each gate's own clock pin
set gates [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]
report_worst_path "clock gates" to [get_pins -quiet -of_objects $gates -filter "lib_pin_name == GATE"]

# Every register, for the block's worst path
report_worst_path "all registers" to [all_registers -data_pins]
close $report
if {$paths_file ne ""} {
    if {!$failing_groups} {
        puts $paths_file "No group fails."
    }
    close $paths_file
}

if {$failures} {
    puts "FAIL group report: $failures items"
    exit 1
}
puts "PASS group report"
