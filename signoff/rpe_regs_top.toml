include = "signoff/sylph_rpe_100.limits.toml"
design = "designs/sylph_rpe_100_meco.json"

# SRAM abstract with antenna gate areas on its inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/sylph_rpe_100_meco/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Mutants of the metal revision's register file, against the top-level
# testbench, with every other unit simulated as written
[[mutants.keep]]
module = "rpe_stripe_rx"
reason = "unchanged from the grade, whose own mutant run covers it"

[[mutants.keep]]
module = "rpe_cal_mapper"
reason = "unchanged from the grade, whose own mutant run covers it"

[[mutants.keep]]
module = "rpe_resampler"
reason = "unchanged from the grade, whose own mutant run covers it"

[[mutants.keep]]
module = "rpe_buffer_ctrl"
reason = "unchanged from the grade, whose own mutant run covers it"

[[mutants.keep]]
module = "rpe_corr_search"
reason = "unchanged from the grade, whose own mutant run covers it"

[[mutants.keep]]
module = "rpe_gn_refiner"
reason = "unchanged from the grade, whose own mutant run covers it"

[[mutants.keep]]
module = "rpe_wear_tx"
reason = "unchanged from the grade, whose own mutant run covers it"

[[mutants.keep]]
module = "rpe_ring_node"
reason = "unchanged from the grade, whose own mutant run covers it"

[[mutants.keep]]
module = "rpe_ring_cdc"
reason = "unchanged from the grade, whose own mutant run covers it"

[[mutants.keep]]
module = "rpe_reset_sync"
reason = "unchanged from the grade, whose own mutant run covers it"

[[mutants.keep]]
module = "rpe_clock_gate"
reason = "unchanged from the grade, whose own mutant run covers it"

[[mutants.keep]]
module = "rpe_sram_512x32"
reason = "unchanged from the grade, whose own mutant run covers it"
