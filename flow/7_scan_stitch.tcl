# Scan chains

set stage 7_scan_stitch
set previous_stage 6_place_initial
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

set block [ord::get_db_block]

# Trace a clock net back through clock gates and buffers to its port
proc clock_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set input [expr {[string match *sdlclkp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

# Sort the scan flip-flops by clock domain
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend flops $clock $inst
}
dict for {clock members} $flops {
    puts "Scan flip-flops on $clock: [llength $members]"
}

# Find each synchronizer's first stage and the second stage that must follow it
set follower [dict create]
set second_stages [dict create]
foreach inst [concat {*}[dict values $flops]] {
    set name [plain_name $inst]
    set first_stage 0
    foreach pattern $scan_first_stage_patterns {
        if {[string match $pattern $name]} {
            set first_stage 1
        }
    }
    if {!$first_stage} continue
    set sinks [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]
    if {[llength $sinks] != 1 || [[$sinks getMTerm] getName] ne "D"} {
        error "synchronizer stage $name does not drive exactly one D pin"
    }
    dict set follower $inst [$sinks getInst]
    dict set second_stages [$sinks getInst] 1
}
puts "Synchronizer first stages kept ahead of their second stage: [dict size $follower]"

# Order a group of flip-flops up the west half and down the east half
proc u_order {members} {
    set located [lmap inst $members {
        set box [$inst getBBox]
        list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
    set located [lsort -integer -index 1 $located]
    set half [expr {[llength $located] / 2}]
    set west [lsort -integer -index 2 [lrange $located 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $located $half end]]
    lmap entry [concat $west $east] { lindex $entry 0 }
}

# Cut a domain into vertical strips of equal count, one chain each
proc cut_chains {members count} {
    set located [lsort -integer -index 1 [lmap inst $members {
        set box [$inst getBBox]
        list $inst [expr {([$box xMin] + [$box xMax]) / 2}]
    }]]
    set chains {}
    set total [llength $located]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        lappend chains [u_order [lmap entry [lrange $located $first $last] { lindex $entry 0 }]]
    }
    return $chains
}

# Move each second stage right behind its first stage
proc keep_pairs {chain} {
    global follower second_stages
    set ordered {}
    foreach inst $chain {
        if {[dict exists $second_stages $inst]} continue
        lappend ordered $inst
        if {[dict exists $follower $inst]} {
            lappend ordered [dict get $follower $inst]
        }
    }
    return $ordered
}

# Give each domain's strips its ports, both west to east
set chain_plan {}
dict for {clock ports} $scan_chains {
    set located [lsort -integer -index 1 [lmap chain $ports {
        list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]
    }]]
    foreach members [cut_chains [dict get $flops $clock] [llength $ports]] entry $located {
        lappend chain_plan [lindex $entry 0] [keep_pairs $members]
    }
}

# Stitch SCD to the previous Q, from scan_in to scan_out
foreach {chain members} $chain_plan {
    # Stitch an overlong chain all the same, so that placement goes on, and
    # leave the miss to the floorplan check
    if {[llength $members] > $scan_chain_limit} {
        puts "Warning: chain $chain has [llength $members] flip-flops, more than $scan_chain_limit"
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    set last [lindex $members end]
    if {[dict exists $follower $last]} {
        error "chain $chain ends on synchronizer stage [plain_name $last]"
    }
    puts [format "Chain %2d: %4d flip-flops, %s to %s" $chain [llength $members] \
        [plain_name [lindex $members 0]] [plain_name $last]]

    # Remove the tie cell and buffers that held the port low
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads [lmap iterm [$tied getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
        if {[llength $loads]} break
        set driver ""
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        odb::dbNet_destroy $tied
        if {$driver eq ""} break
        set tied "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set tied [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
    }
}

source $flow_dir/save.tcl
