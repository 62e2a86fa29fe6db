# One spare group in a small block

source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]
set fault [expr {[info exists ::env(SPARE_FAULT)] && $::env(SPARE_FAULT)}]
file mkdir $out_dir
puts "One spare group into $out_dir[expr {$fault ? ", with the fault" : ""}]"

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty $::env(SLOW_LIB)

# Write and link a block that has only a clock port
set netlist [open $out_dir/spare_block.v w]
puts $netlist "module spare_block (core_clk);\n  input core_clk;\nendmodule"
close $netlist
read_verilog $out_dir/spare_block.v
link_design spare_block

# Floorplan of 10 rows with the flow's taps
initialize_floorplan -site $site_name -die_area {0 0 50.14 38.08} -core_area {5.06 5.44 45.08 32.64}
tapcell -distance $tap_distance -tapcell_master $tap_master
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect

# Put one lattice point in the middle of the core, none elsewhere
if {![info exists spare_mix]} {
    error "the level's settings define no spare cells"
}
set spare_pitch 40.0
set spare_dense_pitch 40.0
source $flow_dir/spares.tcl

# Pad the tie cell as the flow does, or for the fault move it between an
# o21ai_0 and an and3_1 in a free row, abutting both, and leave it unpadded
if {$fault} {
    set row_y [expr {[$core yMin] + $row_height}]
    set orient [lindex [lindex [dict get $row_segments $row_y] 0] 2]
    set x [expr {[$core xMin] + 20 * $site_width}]
    set tie [$block findInst spare_0_0_tie0]
    set left [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__o21ai_0] spare_0_0_fault0]
    set right [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__and3_1] spare_0_0_fault1]
    foreach inst [list $left $tie $right] {
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus PLACED
        set x [[$inst getBBox] xMax]
    }
    global_connect
    puts "Fault: spare_0_0_tie0 abuts spare_0_0_fault0 (o21ai_0) and spare_0_0_fault1 (and3_1)"
} else {
    set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
}

# Legalize, fill as the flow's last stage does, and write the block
detailed_placement
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
write_def $out_dir/spare_block.def
puts "Wrote $out_dir/spare_block.def"
