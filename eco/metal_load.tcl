# Metal revision: database of the spliced layout

set out_dir $::env(METAL_OUT)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $out_dir/metal_splice.def
write_db $out_dir/metal_splice.odb
