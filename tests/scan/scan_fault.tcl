# Scan fault netlist

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scan_fault.tcl NETLIST CHAIN_LIST OUT_NETLIST"
    exit 2
}
lassign $argv netlist chain_list out_netlist

# Pick the 200th flip-flop of chain 3 and the 400th of chain 4
set handle [open $chain_list]
set members [dict create]
while {[gets $handle line] >= 0} {
    lassign $line chain name
    dict lappend members $chain $name
}
close $handle
set first [lindex [dict get $members 3] 199]
set second [lindex [dict get $members 4] 399]
if {$first eq "" || $second eq ""} {
    puts stderr "chains 3 and 4 are too short for the fault"
    exit 1
}

proc plain {name} {
    string trim [string map {\\ ""} $name]
}

# Find the scan input net of both flip-flops
set handle [open $netlist]
set lines [split [read $handle] "\n"]
close $handle
set inst ""
set scan_net [dict create]
foreach line $lines {
    if {[regexp {^\s*sky130_\S+\s+(\S+)\s*\(} $line -> name]} {
        set inst [plain $name]
    }
    if {$inst in [list $first $second] && [regexp {\.SCD\(([^()]*)\)} $line -> net]} {
        dict set scan_net $inst $net
    }
}
if {[dict size $scan_net] != 2} {
    puts stderr "scan inputs of $first and $second not found"
    exit 1
}

# Swap the two scan inputs and tie scan_in[7] low
set swap [dict create $first [dict get $scan_net $second] $second [dict get $scan_net $first]]
set tied 0
set inst ""
set faulty [lmap line $lines {
    if {[regexp {^\s*sky130_\S+\s+(\S+)\s*\(} $line -> name]} {
        set inst [plain $name]
    }
    if {[dict exists $swap $inst] && [string match {*.SCD(*} $line]} {
        set line [string map [list ".SCD([dict get $scan_net $inst])" ".SCD([dict get $swap $inst])"] $line]
    }
    if {$inst ne "" && [string match {*(scan_in\[7\])*} $line]} {
        set line [string map {(scan_in[7]) (1'b0)} $line]
        incr tied
    }
    set line
}]
set handle [open $out_netlist w]
puts -nonewline $handle [join $faulty "\n"]
close $handle
puts "Swapped the scan inputs of $first (chain 3) and $second (chain 4)"
puts "Tied $tied pins of scan_in\[7\] low"
