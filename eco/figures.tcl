# Figures at the pins around each ECO cell, at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(FIGURE_CORNER)
set layout $::env(FIGURE_LAYOUT)
source $flow_dir/load_corner.tcl

# Time in the repair's view: the ECO's functional constraints with the
# layout's additions, so that scan paths are timed too
set clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(FIGURE_SPEF)

# Worst transition and slacks over each cell's start pins
set touched [open $::env(ECO_TOUCHED)]
set figures [open $::env(FIGURE_OUT) w]
while {[gets $touched line] >= 0} {
    lassign $line name kind before master x y drivers loads
    set pins [get_pins -quiet [concat $drivers $loads]]
    if {[llength $pins] == 0} {
        puts $figures [list $name - - -]
        continue
    }
    set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
    set setup [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
    set hold [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_min }]]
    puts $figures [list $name [format %.3f $slew] [format %.3f $setup] [format %.3f $hold]]
}
close $touched
close $figures
puts "Figures of [file tail $::env(FIGURE_LAYOUT)] at $corner written to $::env(FIGURE_OUT)"
