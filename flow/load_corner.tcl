# Layout at one corner, with only that corner's Liberty

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env([string toupper $corner]_LIB)
read_liberty $::env(SRAM_LIB)
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}
