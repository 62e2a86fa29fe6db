# Fault: a scan chain that ends on a synchronizer's first stage

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Take the core reset synchronizer's first stage out of its chain
set stage [$block findInst {u_core_reset_sync.stage\[0\]$_DFF_P_}]
if {$stage eq "NULL"} {
    error "no first stage u_core_reset_sync.stage\[0\] in $::env(LAYOUT_DEF)"
}
set scan_in [$stage findITerm SCD]
set scan_in_net [$scan_in getNet]
set q_net [[$stage findITerm Q] getNet]
foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
        $iterm connect $scan_in_net
    }
}

# Hang it behind the last flip-flop of chain 0, in front of scan_out[0]
set port [$block findBTerm {scan_out[0]}]
set out_net [$port getNet]
$scan_in disconnect
$scan_in connect $out_net
$port disconnect
$port connect $q_net
puts "Moved [$stage getName] to the end of chain 0"

write_def $::env(FAULT_DEF)
