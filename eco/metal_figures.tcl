# Figures around each net and spare cell of the metal revision, at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] metal_patch.tcl]
set corner $::env(FIGURE_CORNER)
set layout $::env(FIGURE_LAYOUT)
source $flow_dir/load_corner.tcl

# Time with the grade's functional constraints and the layout's additions
set clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(FIGURE_SPEF)

# Worst transition and slacks over the pins of each net and each used spare cell
# A net or pin that the layout lacks, such as a new net before the change, gets dashes.
proc pin_figures {pins} {
    set pins [lsearch -all -inline -not -exact $pins {}]
    if {[llength $pins] == 0} {
        return {- - -}
    }
    set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
    set setup [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
    set hold [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_min }]]
    lmap value [list $slew $setup $hold] {
        expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.3f $value] : "-"}
    }
}

set figures [open $::env(FIGURE_OUT) w]
set list_file [open $::env(METAL_CHANGED)]
foreach name [split [string trim [read $list_file]] \n] {
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} {
        set net [get_nets -quiet [string map {\\ {}} $name]]
    }
    set pins [expr {[llength $net] ? [get_pins -quiet -of_objects $net] : {}}]
    puts $figures [list net [string map {\\ {}} $name] {*}[pin_figures $pins]]
}
close $list_file
foreach {cell function pins} $metal_cells {
    set used {}
    foreach {pin net} $pins {
        lappend used [get_pins -quiet $cell/$pin]
    }
    puts $figures [list cell $cell {*}[pin_figures $used]]
}
close $figures
puts "Figures of [file tail $layout] at $corner written to $::env(FIGURE_OUT)"
