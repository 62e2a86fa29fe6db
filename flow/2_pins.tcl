# Pins

set stage 2_pins
set previous_stage 1_floorplan
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

# Read the pin table
# The chip's routing is built against these positions, so every port is placed
# from the table and the pin placer is not run.
set table [open $pin_table]
set rows {}
foreach line [split [read $table] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || $line eq "port,side,layer,position"} continue
    set fields [split $line ,]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
        error "pin table $pin_table: cannot read line '$line'"
    }
    lassign $fields port side layer position
    if {[dict exists $rows $port]} {
        error "pin table $pin_table: port $port has two rows"
    }
    dict set rows $port [list $side $layer $position]
}
close $table
puts "Pin table $pin_table: [dict size $rows] rows"

# Stop on a port without a row and on a row without a port
set block [ord::get_db_block]
set ports {}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    lappend ports [$term getName]
}
set missing [lmap port $ports { expr {[dict exists $rows $port] ? [continue] : $port} }]
set unknown [lmap port [dict keys $rows] { expr {$port in $ports ? [continue] : $port} }]
if {[llength $missing]} {
    error "pin table $pin_table: ports without a row: [llength $missing] ([lrange [lsort $missing] 0 9])"
}
if {[llength $unknown]} {
    error "pin table $pin_table: rows without a port: [llength $unknown] ([lrange [lsort $unknown] 0 9])"
}

# Draw each pin at its position, fixed
# The shapes are drawn directly rather than by place_pin, which rounds the
# south pins' half length up to the manufacturing grid and makes them longer.
set dbu [$block getDbUnitsPerMicron]
set die_width [[$block getDieArea] xMax]
set tech [ord::get_db_tech]
dict for {port row} $rows {
    lassign $row side layer position
    if {![dict exists $pin_sizes $side]} {
        error "pin table $pin_table: port $port on edge $side, which holds no pins"
    }
    lassign [dict get $pin_sizes $side] width height
    set width [expr {round($width * $dbu)}]
    set height [expr {round($height * $dbu)}]
    set centre [expr {round($position * $dbu)}]
    set bottom [expr {$centre - $height / 2}]
    set left [expr {$centre - $width / 2}]
    switch $side {
        west { set box [list 0 $bottom $width [expr {$bottom + $height}]] }
        east { set box [list [expr {$die_width - $width}] $bottom $die_width [expr {$bottom + $height}]] }
        south { set box [list $left 0 [expr {$left + $width}] $height] }
    }
    set term [$block findBTerm $port]
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$tech findLayer $layer] {*}$box
    $pin setPlacementStatus FIRM
}
puts "Placed [dict size $rows] pins from the table"

source $flow_dir/save.tcl
