# Metal revision: connect the spare cells

source [file join [file dirname [info script]] metal_patch.tcl]
set out_dir $::env(METAL_OUT)
file mkdir $out_dir

read_db $::env(METAL_START)
set block [ord::get_db_block]

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL" && [string match meco_* $name]} {
        set net [odb::dbNet_create $block $name]
    }
    if {$net eq "NULL"} {
        error "net $name is not in the start database"
    }
    return $net
}

proc find_iterm {instance pin} {
    global block
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "instance $instance is not in the start database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "instance $instance has no pin $pin"
    }
    return $iterm
}

# Move a pin onto a net, noting both nets as changed and the old one as open
# Spare cells and their tie nets are kept from repair as dont_touch, which
# also bars these edits, so the mark is lifted for the move and put back.
set changed [dict create]
set opened [dict create]
proc move_pin {iterm net} {
    global changed opened
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        dict set opened [$old getName] 1
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    $inst setDoNotTouch $kept
    dict set changed [$net getName] 1
}

# Note every instance's master and place, to show that none changes
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Connect the used spare cells
foreach {cell function pins} $metal_cells {
    set group [regsub {_[a-z]+[0-9]+$} $cell {}]
    puts "Spare $cell: $function"
    foreach {pin name} $pins {
        move_pin [find_iterm $cell $pin] [find_net $name]
    }
    # Every input stays on a real net or on its own group's tie net
    set inst [$block findInst $cell]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "input [[$iterm getMTerm] getName] of $cell is open"
        }
        if {[string match spare_* [$net getName]] && [$net getName] ne "${group}_low"} {
            error "input [[$iterm getMTerm] getName] of $cell is on [$net getName]"
        }
    }
}

# Move the loads onto the new nets
foreach {name pins} $metal_loads {
    set net [find_net $name]
    foreach {instance pin} $pins {
        move_pin [find_iterm $instance $pin] $net
    }
}

# Check each new net: one driver and its loads
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {[string match meco_* $name] && ($drivers != 1 || $loads < 1)} {
        error "new net $name has $drivers drivers and $loads loads"
    }
}

# No instance is added, removed, resized, moved or turned
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "instance $name was added"
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "instance $name changed master or place"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "instances were removed"
}

# Take the wires off each net that lost a pin, which the router connects again
# A net that only gained pins keeps its wires, and the router adds the branch.
set unrouted 0
foreach name [lsort [dict keys $opened]] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "Changed nets: [dict size $changed], $unrouted of them unrouted for the router, the others keep their wires"

set list_file [open $out_dir/changed_nets.txt w]
puts $list_file [join [lsort [dict keys $changed]] \n]
close $list_file
write_db $out_dir/metal_edit.odb
write_def $out_dir/metal_edit.def
