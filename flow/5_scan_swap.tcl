# Scan flip-flops

set stage 5_scan_swap
set previous_stage 4_grid
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Replace each flip-flop by its scan twin under the same name
# The twin has the pins of the flip-flop plus SCD and SCE, so every connection
# is carried over and SCE joins scan_en. SCD stays open until the chains are
# stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[xrs]tp_[124])$} $master_name -> kind]} continue
    set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "Swapped $swapped flip-flops for scan flip-flops"

# Join the test enable of each clock gate that synthesis inferred to scan_en
# Synthesis ties SCE low on the gates that it adds, which would stop their
# registers in shift.
set joined 0
foreach inst [$block getInsts] {
    if {![string match {clockgate$*} [$inst getName]]} continue
    set test_enable [$inst findITerm SCE]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
}
puts "Joined the test enable of $joined inferred clock gates to scan_en"

# Check that no plain flip-flop is left
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(df|edf|dl[xr])} $master_name]} {
        error "[$inst getName] ($master_name) has no scan twin"
    }
}

# Report the floorplan netlist against the planned 45% utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]
set needed [expr {($cell_area + $macro_area) / 0.45}]
puts [format "Floorplan netlist: cells and taps %.3f mm2, macros %.3f mm2, %.1f%% of the %.3f mm2 core" \
    [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {$core_area / 1e6}]]
puts [format "At 45%%: %.3f mm2, %.0f x %.0f um at 1.5:1" [expr {$needed / 1e6}] \
    [expr {sqrt($needed * 1.5)}] [expr {sqrt($needed / 1.5)}]]

source $flow_dir/save.tcl
