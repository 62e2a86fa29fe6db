# Met5 obstruction of an abstract cut back from its pins

lassign $argv tech_lef in_lef out_lef
set layer met5

proc fail {message} {
    puts "abstract_met5: $message"
    exit 1
}

if {[llength $argv] != 3} {
    fail "expected the technology LEF, the abstract and the output file"
}

proc read_text {path} {
    if {[catch {open $path r} channel]} {
        fail "cannot read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}

# Subtract box cut from box piece, both {x1 y1 x2 y2} in database units
proc subtract {piece cut} {
    lassign $piece x1 y1 x2 y2
    lassign $cut cx1 cy1 cx2 cy2
    if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
        return [list $piece]
    }
    set pieces {}
    if {$cy1 > $y1} {
        lappend pieces [list $x1 $y1 $x2 $cy1]
    }
    if {$cy2 < $y2} {
        lappend pieces [list $x1 $cy2 $x2 $y2]
    }
    set band_y1 [expr {max($y1, $cy1)}]
    set band_y2 [expr {min($y2, $cy2)}]
    if {$cx1 > $x1} {
        lappend pieces [list $x1 $band_y1 $cx1 $band_y2]
    }
    if {$cx2 < $x2} {
        lappend pieces [list $cx2 $band_y1 $x2 $band_y2]
    }
    return $pieces
}

# Read the layer's spacing from the technology LEF
# Every value of a spacing table counts, so the widest metal's rule holds
# between a pin and the obstruction.
regsub -all -line {#.*$} [read_text $tech_lef] "" tech
if {![regexp "\\nLAYER $layer\\s(.*?)\\nEND $layer\\s" $tech -> layer_text]} {
    fail "no layer $layer in $tech_lef"
}
set spacing_values {}
foreach {-> value} [regexp -all -inline {\mSPACING\s+([0-9.]+)} $layer_text] {
    lappend spacing_values $value
}
if {[regexp {SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?(\mWIDTH[^;]*);} $layer_text -> rows]} {
    foreach row [regexp -all -inline {WIDTH\s+[0-9.\s]+} $rows] {
        lappend spacing_values {*}[lrange $row 2 end]
    }
}
if {[llength $spacing_values] == 0} {
    fail "no spacing rule of $layer in $tech_lef"
}
set spacing [tcl::mathfunc::max {*}$spacing_values]
puts "$layer spacing from $tech_lef: $spacing um"

# Collect the layer's pin shapes and obstruction
set lines [split [read_text $in_lef] "\n"]
if {![regexp -line {^\s*DATABASE\s+MICRONS\s+([0-9]+)\s*;} [join $lines "\n"] -> dbu]} {
    fail "no database units in $in_lef"
}
set section ""
set shape_layer ""
set pin_use ""
set pin_boxes {}
set supply_boxes 0
set obstruction {}
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set section pin
        set pin_use SIGNAL
        set shape_layer ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
        set shape_layer ""
    } elseif {[regexp {^\s*END\s*$} $line] && $section eq "obs"} {
        set section ""
    } elseif {$section eq "pin" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set section ""
    } elseif {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use] && $section eq "pin"} {
        set pin_use $use
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set shape_layer $name
    } elseif {$shape_layer eq $layer && $section ne ""} {
        if {[regexp {^\s*(POLYGON|RECT\s+MASK)} $line]} {
            fail "cannot read $line"
        }
        if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            continue
        }
        set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
        if {$section eq "pin"} {
            lappend pin_boxes $box
            if {$pin_use in {POWER GROUND}} {
                incr supply_boxes
            }
        } else {
            lappend obstruction $box
        }
    }
}
if {$supply_boxes == 0} {
    fail "no supply pin on $layer in $in_lef"
}
if {[llength $obstruction] == 0} {
    fail "no obstruction on $layer in $in_lef"
}
puts "$layer in $in_lef: [llength $pin_boxes] pin shapes ($supply_boxes of supply pins),\
    [llength $obstruction] obstruction shapes"

# Keep the obstruction the layer's spacing away from every pin shape
set margin [expr {round($spacing * $dbu)}]
foreach box $pin_boxes {
    lassign $box x1 y1 x2 y2
    set clear [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    set pieces {}
    foreach piece $obstruction {
        lappend pieces {*}[subtract $piece $clear]
    }
    set obstruction $pieces
}
set obstruction [lsort -integer -index 1 [lsort -integer -index 0 $obstruction]]
puts "$layer obstruction after the cut: [llength $obstruction] shapes"

# Write the abstract with the new obstruction in place of the old
set written [list [lindex $lines 0] "# $layer obstruction cut back $spacing um from the pins by flow/abstract_met5.tcl"]
set section ""
set shape_layer ""
foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
        set shape_layer ""
    } elseif {[regexp {^\s*END\s*$} $line]} {
        set section ""
    } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> shape_layer]} {
        lappend written $line
        if {$shape_layer eq $layer} {
            foreach box $obstruction {
                set microns [lmap value $box { regsub {\.?0+$} [format %.3f [expr {$value / double($dbu)}]] "" }]
                lappend written "     RECT  [join $microns " "] ;"
            }
        }
        continue
    } elseif {$section eq "obs" && $shape_layer eq $layer && [regexp {^\s*RECT\s} $line]} {
        continue
    }
    lappend written $line
}
set output [open $out_lef w]
puts -nonewline $output [join $written "\n"]
close $output
puts "wrote $out_lef"
