# Netlist for the equivalence check

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(LAYOUT_DB)

# Take off the scan outputs, which the RTL ties low, and the tap cells
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(EQ_NETLIST)
