# Power estimate of a placed layout on a workload's activity

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] judge.tcl]

# Load the layout at the typical corner, where the sign-off counts power
set corner typical
set layout $::env(LAYOUT)
puts "Reading $layout at the $corner corner"
source $flow_dir/load_corner.tcl
read_sdc $::env(POWER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Read the toggle rate and duty of each pin and port from the activity file
# The file holds one line for each pin of a sign-off's netlist, as
# INSTANCE.PIN or PORT with the rate in toggles a second. Pins that the placed
# netlist lacks, such as the clock tree's, are counted and left out.
# The lines are read as data, and the file's other lines are counted.
set period [get_property [get_clocks core_clk] period]
set applied 0
set absent 0
set other 0
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> escaped rate duty]} {
        incr other
        continue
    }
    set name [subst -nocommands -novariables $escaped]
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set port [get_ports -quiet $pattern]
    if {[llength $port]} {
        set_power_activity -input_ports $port -activity [expr {$rate * $period * 1e-9}] -duty $duty
        incr applied
        continue
    }
    set separator [string last . $pattern]
    set pin [get_pins -quiet [string replace $pattern $separator $separator /]]
    if {[llength $pin]} {
        set_power_activity -pins $pin -activity [expr {$rate * $period * 1e-9}] -duty $duty
        incr applied
    } else {
        incr absent
    }
}
close $file
puts "Activity of $applied pins and ports applied, $absent names not in this netlist, $other other lines"
judge [expr {$applied > 0}] activity "$applied pins and ports"

report_power
report_power -instances [get_cells -filter "ref_name =~ *sram*" *]

if {$failures} {
    puts "FAIL power estimate: $failures items"
    exit 1
}
puts "PASS power estimate"
