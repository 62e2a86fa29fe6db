include = "signoff/sylph_rpe_100.limits.toml"
design = "eco/rpe_regs.json"

# Mutants of the metal revision's register file alone, against its own
# testbench, which drives every event input directly
