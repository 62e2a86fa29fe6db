# Tool commands for the top-level Makefile

TOOL_THREADS := 8

# Synthesis, with a level's own settings where it has them
SYNTH_LEVEL_SCRIPT := $(wildcard tools/synth_$(LEVEL).tcl)

define synthesize
	SYNTH_LEVEL_SCRIPT=$(SYNTH_LEVEL_SCRIPT) gatesyn tools/synth.tcl $(SYNTH_DIR) "$(FLOW_SDC)" $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
endef

# One layout stage, from the previous stage's database
define run_stage
	laypnr -exit flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
endef

# Run layout stage $(1) with settings $(3) and its log in $(2), expecting it to stop
define stage_stops
	! env $(3) laypnr -exit flow/$(1).tcl > $(2)/$(1).log 2>&1
endef

# Equivalence of the last layout netlist with the RTL
EQUIVALENCE_FILES := tools/eqcheck.yaml tools/eqcheck_netlist.tcl tools/tools.mk

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one folder below.
define check_equivalence
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in $(EQ_DIR)/out
	cp $(SLOW_LIB) $(EQ_DIR)/in/cells.lib
	cp $(SRAM_LIB) $(EQ_DIR)/in/sram.lib
	cp -r $(SYNTH_DIR)/$(if $(SYNTH_LEVEL_SCRIPT),hints,stages) $(EQ_DIR)/in/stages
	gatesyn ref --threads $(TOOL_THREADS) --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_LIB) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL) \
	    > $(EQ_DIR)/out/reference.log 2>&1
	LAYOUT_DB=$(FLOW_DIR)/$(LAST_STAGE).odb EQ_NETLIST=$(EQ_DIR)/in/net.v \
	    laypnr -exit tools/eqcheck_netlist.tcl > $(EQ_DIR)/out/netlist.log 2>&1
	cp tools/eqcheck.yaml $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > out/run.log 2>&1 || { tail -20 out/run.log; exit 1; }
	tail -3 $(EQ_DIR)/out/run.log
endef

# Versions for tools/README.rst
define tool_versions
	gatesyn --version
	laypnr -version
	eqcheck --version
	poppy --version
endef

# Testbench runs in the simulator, with the file list that scripts/bench.py prepares
SIMULATE := poppy sim -f $(BUILD)/bench/files.f --top sylph_rpe_tb --seed 1

define run_bench
	python3 scripts/bench.py run -- $(SIMULATE)
endef

# No control output unknown after reset, in four states
define run_four_state
	python3 scripts/bench.py four-state -- $(SIMULATE)
endef

# Workload run with the clock-gate blanking check bound into the top
define run_gate_idle
	python3 scripts/bench.py run --only test=workload -- $(SIMULATE) \
	    tests/gate_idle/rpe_gate_idle_check.sv tests/gate_idle/gate_idle_bind.sv -DGATE_IDLE_GUARD=$(1)
endef

# Scan shift of netlist $(1), with the chain table in $(2)
define simulate_scan_shift
	poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads 4 --build-threads 4 --seed 1 --timescale 1ns/1ps \
	    -I$(2) --top scan_shift_tb $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v \
	    $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v $(SCAN_SRAM_MODEL) $(1) tests/scan/scan_shift_tb.sv \
	    > $(2)/shift.log 2>&1
endef

# SRAM wrapper testbench on files $(1)
define simulate_sram_gate
poppy sim --threads 4 --build-threads 4 --seed 1 --timescale 1ns/1ps --top sram_gate_tb $(1)
endef

# Register file testbench on files $(1), its log in $(2)
define simulate_regs
poppy sim --threads 4 --build-threads 4 --seed 1 --timescale 1ns/1ps --top rpe_regs_tb $(1) > $(2) 2>&1
endef

# Testbench from file list $(1) with the known-clock checks bound in
define simulate_gate_known
poppy sim -f $(1) --top sylph_rpe_tb --seed 1 --threads 4 --build-threads 4 $(GATE_KNOWN_FILES) \
    -DGATE_KNOWN_GATES=$(GATE_KNOWN_GATES) -DGATE_KNOWN_MACROS=$(GATE_KNOWN_MACROS)
endef
