# Sylph-RPE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

TOP := sylph_rpe

# Level: the base, or a speed grade or derivative with its own design file,
# constraints and build folder (make LEVEL=sylph_rpe_100)
LEVEL ?= $(TOP)
GRADE := sylph_rpe_100
METAL := sylph_rpe_100_meco
COMPACT := sylph_rpe_compact
ifeq ($(LEVEL),$(TOP))
DESIGN := design.json
BUILD := build
else
DESIGN := designs/$(LEVEL).json
BUILD := build/$(LEVEL)
# The grade's metal revision keeps the grade's settings and constraints.
GRADE_OF_LEVEL := $(if $(filter $(METAL),$(LEVEL)),$(GRADE),$(LEVEL))
export LEVEL_SETTINGS := flow/$(GRADE_OF_LEVEL).tcl
# A grade or derivative meets the qualification's hold and transition targets
# in its own closure, so its routed check holds it to them as the ECO's does.
export ROUTED_TARGETS := eco
endif
export BENCH_DESIGN := $(DESIGN)
export BENCH_OUT := $(BUILD)/bench
SDC := constraints/$(if $(GRADE_OF_LEVEL),$(GRADE_OF_LEVEL),$(LEVEL))
# Pin table: the base's, or the derivative's own
PIN_CSV := flow/$(if $(filter $(COMPACT),$(LEVEL)),$(COMPACT)_,)pins.csv

# Kit views
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KIT_REF := $(PDK_ROOT)/sky130A/libs.ref
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
KIT_TECH_LEF := $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
KIT_SRAM_LIB := $(KIT_REF)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
KIT_SRAM_LEF := $(KIT_REF)/sky130_sram_macros/lef/$(SRAM).lef

# Sources, as the design file lists them
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
# A grade may add layout constraints of its own
FLOW_SDC := $(strip $(SDC)_func.sdc constraints/$(TOP)_flow.sdc \
    $(filter-out constraints/$(TOP)_flow.sdc,$(wildcard $(SDC)_flow.sdc)))
MODE_SDC := $(SDC)_func.sdc $(SDC)_shift.sdc

# Build folders
KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(BUILD)/stamps
EQ_DIR = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))/equivalence
SRAM_LIB := $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(KIT_DIR)/$(SRAM).lef
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

LAST_STAGE := 10_detail_place
PLACED_DEF := $(FLOW_DIR)/$(LAST_STAGE).def

export PDK_ROOT PLATFORM_DIR TECH_LEF KIT_TECH_LEF CELL_LEF SLOW_LIB SRAM_LIB SRAM_LEF KIT_SRAM_LIB FLOW_SDC
export FLOW_OUT := $(FLOW_DIR)
export NETLIST := $(SYNTH_NETLIST)

include tools/tools.mk
include tools/backend.mk

# The metal revision's reference netlist takes the grade's synthesis settings.
ifeq ($(LEVEL),$(METAL))
SYNTH_LEVEL_SCRIPT := tools/synth_$(GRADE).tcl
endif

.PHONY: spare-cells-fault compact equivalence-routed ci-compact synth-shared synth-shared-fault check-floorplan-turn-fault signoff-compact
.PHONY: unit-cells scan-shift-eco check-pins pins-fault early-synth early-synth-fault signoff-meco
.PHONY: all synth floorplan outline place equivalence early check-floorplan check-floorplan-fault check-floorplan-chain-fault picture ci-flow tool-versions \
    model-tests bench mutants bench-prepare bench-sim four-state check-gate-idle ci \
    route views check-routed check-routed-fault groups scan-shift scan-shift-fault routed-picture signoff-route signoff \
    eco eco-cells check-eco check-eco-fault signoff-eco signoff-base read-views read-views-fault supply-join supply-join-fault \
    groups-placed groups-base grade metal compare-release compare-abstract compare-abstract-fault read-views-level signoff-grade ci-grade \
    ci-grade-bench ci-grade-mutants ci-meco-bench ci-meco-mutants ci-meco regs-bench regs-bench-fault regs-mutants regs-mutants-top \
    sram-gate sram-gate-fault check-gate-known check-gate-known-fault power-breakdown power-breakdown-fault \
    spare-cells spare-cells-routed spares-drc spares-picture power-placed \
    clean FORCE

all: place equivalence early check-floorplan picture route views check-routed routed-picture eco check-eco \
    eco-cells grade metal compact

# The speed grade's layout, views and routed check, in its own build folder
grade:
	$(MAKE) --no-print-directory LEVEL=$(GRADE) place equivalence early check-floorplan picture spare-cells spares-picture \
	    route views check-routed routed-picture spare-cells-routed

# The compact derivative's layout, views and routed check, in its own build folder
compact:
	$(MAKE) --no-print-directory LEVEL=$(COMPACT) place equivalence early check-floorplan picture spare-cells \
	    spares-picture route views check-routed routed-picture spare-cells-routed

# The grade's metal revision, laid out anew from its own RTL with the grade's
# settings, in its own build folder
metal:
	$(MAKE) --no-print-directory LEVEL=$(METAL) place equivalence early check-floorplan picture spare-cells spares-picture \
	    route views check-routed routed-picture spare-cells-routed

# Renew a stamp only when the content of its inputs changes, so that a stage
# reruns on changed content and never on a newer date alone.
define refresh
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run-time copies of the SRAM views
# The Liberty copy drops the 0.04 ns slew limit of the address and mask pins,
# which no cell meets and which stops repair. The LEF copy gives every input
# pin a gate area, so that antenna repair protects the nets into the macros.
$(STAMPS)/kit: $(KIT_SRAM_LIB) $(KIT_SRAM_LEF) Makefile FORCE
	$(refresh)

$(SRAM_LIB) $(SRAM_LEF) &: $(STAMPS)/kit
	mkdir -p $(KIT_DIR)
	sed '/max_transition *: *0.04 *;/d' $(KIT_SRAM_LIB) > $(SRAM_LIB)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $(KIT_SRAM_LEF) > $(SRAM_LEF)

# A grade's copy of a shared RTL file, with the grade's patch applied
$(BUILD)/rtl/%.sv: rtl/%.sv rtl/grade/%.patch
	mkdir -p $(@D)
	patch --quiet --output=- $< rtl/grade/$*.patch > $@

# The metal revision's copy, with its functional change applied
$(BUILD)/rtl/%.sv: rtl/%.sv eco/%.patch
	mkdir -p $(@D)
	patch --quiet --output=- $< eco/$*.patch > $@

# The metal revision's testbench copy, with its test change applied
$(BUILD)/tb/%.sv: tb/%.sv eco/%.patch
	mkdir -p $(@D)
	patch --quiet --output=- $< eco/$*.patch > $@

# Synthesis
$(STAMPS)/synth: $(RTL) $(FLOW_SDC) tools/synth.tcl $(SYNTH_LEVEL_SCRIPT) tools/tools.mk $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(refresh)

$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	@echo "Synthesis of $(TOP)"
	$(synthesize)
	grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# Layout stages, each from the database of the one before
FLOW_COMMON := flow/settings.tcl $(LEVEL_SETTINGS) flow/load.tcl flow/read_constraints.tcl flow/save.tcl $(FLOW_SDC) $(SRAM_LIB) $(SRAM_LEF) \
    tools/tools.mk

define stage_rules
$(STAMPS)/$(1): flow/$(1).tcl $(FLOW_COMMON) $(2) FORCE
	$$(refresh)

$(FLOW_DIR)/$(1).odb: $(STAMPS)/$(1)
	mkdir -p $(FLOW_DIR)
	@echo "Layout stage $(1)"
	$$(call run_stage,$(1))
endef

$(eval $(call stage_rules,1_floorplan,$(SYNTH_NETLIST)))
$(eval $(call stage_rules,2_pins,$(FLOW_DIR)/1_floorplan.odb $(PIN_CSV)))
$(eval $(call stage_rules,3_taps,$(FLOW_DIR)/2_pins.odb))
$(eval $(call stage_rules,4_grid,$(FLOW_DIR)/3_taps.odb))
$(eval $(call stage_rules,5_scan_swap,$(FLOW_DIR)/4_grid.odb))
$(eval $(call stage_rules,6_place_initial,$(FLOW_DIR)/5_scan_swap.odb))
$(eval $(call stage_rules,7_scan_stitch,$(FLOW_DIR)/6_place_initial.odb))
$(eval $(call stage_rules,8_place,$(FLOW_DIR)/7_scan_stitch.odb flow/spares.tcl))
$(eval $(call stage_rules,9_repair,$(FLOW_DIR)/8_place.odb))
$(eval $(call stage_rules,10_detail_place,$(FLOW_DIR)/9_repair.odb))

floorplan: $(FLOW_DIR)/5_scan_swap.odb

# Areas of the floorplan netlist and the outline that 45% utilization gives
outline: $(FLOW_DIR)/5_scan_swap.odb flow/outline.tcl
	$(call run_stage,outline)
	grep -E "^(cells|taps|macros|total|core|die)" $(FLOW_DIR)/outline.log

place: $(FLOW_DIR)/$(LAST_STAGE).odb

$(PLACED_DEF): $(FLOW_DIR)/$(LAST_STAGE).odb ;

# Back end: clock trees to the final database
BACKEND_COMMON := flow/corners.tcl flow/report.tcl

$(eval $(call stage_rules,11_cts,$(FLOW_DIR)/10_detail_place.odb $(BACKEND_COMMON)))
$(eval $(call stage_rules,12_cts_repair,$(FLOW_DIR)/11_cts.odb $(BACKEND_COMMON)))
$(eval $(call stage_rules,13_global_route,$(FLOW_DIR)/12_cts_repair.odb $(BACKEND_COMMON)))
$(eval $(call stage_rules,14_detail_route,$(FLOW_DIR)/13_global_route.odb $(BACKEND_COMMON)))
ifneq ($(filter $(LEVEL),$(GRADE) $(METAL) $(COMPACT)),)
# The grade, its metal revision and the derivative mend their routed layouts,
# timed with the hand-off extraction, before their final databases, because
# the qualification's 1.0 ns transition limit holds in their own closure.
$(FLOW_DIR)/14_detail_route_%.spef: $(FLOW_DIR)/14_detail_route.odb flow/extract.tcl
	$(call extract_views,$*,$(FLOW_DIR)/14_detail_route.def,$@)

$(eval $(call stage_rules,14_route_eco,$(FLOW_DIR)/14_detail_route.odb $(FLOW_DIR)/14_detail_route_slow.spef \
    $(FLOW_DIR)/14_detail_route_fast.spef $(BACKEND_COMMON)))
$(eval $(call stage_rules,15_finish,$(FLOW_DIR)/14_route_eco.odb $(BACKEND_COMMON) flow/write_views.tcl))
else
$(eval $(call stage_rules,15_finish,$(FLOW_DIR)/14_detail_route.odb $(BACKEND_COMMON) flow/write_views.tcl))
endif

ROUTED := $(FLOW_DIR)/15_finish.odb
ROUTED_DEF := $(FLOW_DIR)/15_finish.def
ROUTED_SPEF := $(VIEWS_DIR)/$(TOP)_CORNER.spef

route: $(ROUTED)

# Hand-off views
# The final stage writes the netlist and the abstract.
$(addprefix $(VIEWS_DIR)/$(TOP),.v _bloated.lef): $(ROUTED) ;

# Parasitics $(3) of corner $(1) of layout $(2), extracted as the sign-off extracts them
# The router's own extraction, with the same rules, gives about 8% more
# capacitance (run record "Standalone hand-off SDC"). The date in the header is
# blanked, so that the same layout gives the same file.
define extract_views
	EXTRACT_CORNER=$(1) EXTRACT_LAYOUT=$(2) EXTRACT_SPEF=$(3) openroad -exit -no_init -threads 8 flow/extract.tcl \
	    > $(basename $(3))_spef.log 2>&1 || { tail -20 $(basename $(3))_spef.log; exit 1; }
	sed -i '1,5s/^\*DATE .*/*DATE ""/' $(3)
	tail -1 $(basename $(3))_spef.log
endef

$(VIEWS_DIR)/$(TOP)_%.spef: $(ROUTED) flow/extract.tcl
	$(call extract_views,$*,$(ROUTED_DEF),$@)

# Standalone constraints $(4) from source $(1) for layout $(2) with parasitics $(3)
# (CORNER in the name), each port delay with its clock and reference pin written out
define write_handoff_sdc
	HANDOFF_SOURCE=$(1) HANDOFF_LAYOUT=$(2) HANDOFF_SPEF=$(3) HANDOFF_OUT=$(4) \
	    openroad -exit -no_init -threads 8 flow/handoff_sdc.tcl > $(basename $(4)).log 2>&1 \
	    || { tail -20 $(basename $(4)).log; exit 1; }
	grep "^Reference of" $(basename $(4)).log
endef

$(addprefix $(VIEWS_DIR)/$(TOP)_,func.sdc shift.sdc): $(VIEWS_DIR)/$(TOP)_%.sdc: $(SDC)_%.sdc $(ROUTED) \
    $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef flow/handoff_sdc.tcl
	$(call write_handoff_sdc,$<,$(ROUTED_DEF),$(ROUTED_SPEF),$@)

# Constraints of the timing views, without the driving cells
define view_sdc
	{ echo "# Constraints of the timing views: $(notdir $(1)) without set_driving_cell"; \
	    sed '/set_driving_cell/d' $(1); } > $(2)
endef

$(VIEWS_DIR)/$(TOP)_view.sdc: $(VIEWS_DIR)/$(TOP)_func.sdc
	$(call view_sdc,$<,$@)

$(VIEWS_DIR)/$(TOP)_%.lib: $(ROUTED) $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/$(TOP)_view.sdc flow/views.tcl \
    flow/load_corner.tcl
	$(call write_timing_view,$*,$(VIEWS_DIR)/$(TOP)_view.sdc,$(ROUTED),$(VIEWS_DIR)/$(TOP))

# Abstract with the met5 obstruction cut back from the supply pins
# The writer closes met5 over the whole outline, which would keep the chip's
# straps from joining the pins at the west and east edges.
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/$(TOP)_bloated.lef flow/abstract_met5.tcl $(TECH_LEF)
	tclsh flow/abstract_met5.tcl $(TECH_LEF) $< $@

$(VIEWS_DIR)/$(TOP).gds: $(ROUTED) flow/merge_gds.py
	$(call merge_gds,$(ROUTED_DEF),$@)

VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef _slow.lib _typical.lib _fast.lib .v _slow.spef _typical.spef _fast.spef \
    _func.sdc _shift.sdc)

views: $(VIEWS)

# Routed check of layout $(2) in both modes at both corners, with constraints
# $(1)MODE.sdc, parasitics $(3) and logs $(4)MODE-CORNER.log
define routed_checks
	status=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        echo "Mode $$mode, $$corner corner"; \
	        $(call check_routed,$(1)$$mode.sdc,$$corner,$(2),$(4)$$mode-$$corner.log,$(3)) || status=1; \
	        grep -E "^(PASS|FAIL|FIGURE)" $(4)$$mode-$$corner.log; \
	    done; \
	done; \
	exit $$status
endef

# Clock trees, hold padding and ECO load of the routed layout
$(BUILD)/check-routed.pass: $(ROUTED) $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef flow/check_routed.tcl flow/judge.tcl \
    flow/load_corner.tcl
	@echo "Routed check of $(ROUTED_DEF)"
	$(call routed_checks,$(SDC)_,$(ROUTED_DEF),$(ROUTED_SPEF),$(BUILD)/check-routed-)
	touch $@

check-routed: $(BUILD)/check-routed.pass

# Show that the routed check fails on a weakened clock branch, cells renamed as
# hold buffers and weakened repair buffers, and that the weak branch breaks the
# tree's slew at the next level
# Every third-level branch that the tree builder named _0 is taken to the
# smallest cell of its kind, whichever size it chose, because a tree can have a
# branch that drives a single buffer on a short wire.
check-routed-fault: $(ROUTED) $(VIEWS_DIR)/$(TOP)_slow.spef
	sed -E -e '/^    - clkbuf_3_[0-9]+_0_core_clk /s/sky130_fd_sc_hd__(clk)?inv_[0-9]+ /sky130_fd_sc_hd__clkinv_1 /' \
	    -e '/^    - clkbuf_3_[0-9]+_0_core_clk /s/sky130_fd_sc_hd__(clk)?buf_[0-9]+ /sky130_fd_sc_hd__clkbuf_1 /' \
	    -e 's/ _0([0-9]+)_ / hold_0\1_ /g' \
	    -e '/^    - (rebuffer|load_slew|output|input|antbuf)/s/sky130_fd_sc_hd__buf_[0-9]+ /sky130_fd_sc_hd__buf_1 /' \
	    $(ROUTED_DEF) > $(FLOW_DIR)/fault_routed.def
	! $(call check_routed,$(SDC)_func.sdc,slow,$(FLOW_DIR)/fault_routed.def,$(BUILD)/check-routed-fault.log,$(ROUTED_SPEF))
	grep -E "^FAIL (hold_share|clock/core_clk/slow/registers|eco_load)" $(BUILD)/check-routed-fault.log
	grep -E "^FAIL clock_tree_slew: .* at clkbuf_4_[0-9]+_(0|_f)_core_clk/A" $(BUILD)/check-routed-fault.log

# Worst setup path at ss and hold path at ff of each interface group
groups: $(ROUTED) $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef flow/report_groups.tcl flow/judge.tcl \
    flow/load_corner.tcl
	$(call report_groups,slow,$(ROUTED_DEF),$(ROUTED_SPEF),$(BUILD)/groups-setup.rpt)
	$(call report_groups,fast,$(ROUTED_DEF),$(ROUTED_SPEF),$(BUILD)/groups-hold.rpt)

# Worst setup path of each group at ss on the placed layout, with the placement's
# parasitic estimate and ideal clocks
groups-placed: $(FLOW_DIR)/$(LAST_STAGE).odb flow/report_groups.tcl flow/judge.tcl flow/load_corner.tcl
	$(call report_groups,slow,$(FLOW_DIR)/$(LAST_STAGE).odb,placement,$(BUILD)/groups-placed.rpt)

# The base's routed layout and parasitics read with this level's constraints
BASE_BUILD := build

groups-base: flow/report_groups.tcl flow/judge.tcl flow/load_corner.tcl
	$(call report_groups,slow,$(BASE_BUILD)/flow/15_finish.def,$(BASE_BUILD)/views/$(TOP)_CORNER.spef,$(BUILD)/groups-base-setup.rpt)

# Scan shift through every chain of a netlist
SCAN_DIR := $(BUILD)/scan
SCAN_SRAM_MODEL := $(SCAN_DIR)/kit/$(SRAM).v
SCAN_FILES := tests/scan/scan_chains.tcl tests/scan/scan_shift_tb.sv flow/settings.tcl tools/tools.mk

# Quiet copy of the SRAM model, which otherwise prints every access
$(SCAN_SRAM_MODEL): $(KIT_REF)/sky130_sram_macros/verilog/$(SRAM).v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q "parameter VERBOSE = 0 ;" $@

# Trace the chains of netlist $(1) into $(2), then shift through them
# The simulation runs even where the trace fails, so that both give their findings.
define scan_shift
	rm -rf $(2) && mkdir -p $(2); \
	status=0; \
	tclsh tests/scan/scan_chains.tcl $(1) $(2) > $(2)/trace.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL)" $(2)/trace.log || status=1; \
	$(call simulate_scan_shift,$(1),$(2)) || status=1; \
	grep -E "^(PASS|FAIL)" $(2)/shift.log || status=1; \
	grep -q "^PASS scan shift" $(2)/shift.log || status=1; \
	test $$status -eq 0
endef

$(BUILD)/scan-shift.pass: $(VIEWS_DIR)/$(TOP).v $(SCAN_SRAM_MODEL) $(SCAN_FILES)
	@echo "Scan shift of $<"
	$(call scan_shift,$<,$(SCAN_DIR)/routed)
	touch $@

scan-shift: $(BUILD)/scan-shift.pass

# Show that the scan shift fails on a netlist with scan_in[7] tied low and the
# scan inputs of a flip-flop in chain 3 and one in chain 4 swapped
scan-shift-fault: $(BUILD)/scan-shift.pass tests/scan/scan_fault.tcl
	tclsh tests/scan/scan_fault.tcl $(VIEWS_DIR)/$(TOP).v $(SCAN_DIR)/routed/chains.txt $(SCAN_DIR)/fault.v
	! ( $(call scan_shift,$(SCAN_DIR)/fault.v,$(SCAN_DIR)/fault) )
	grep -E "^FAIL chain +3: marker of chain 4 " $(SCAN_DIR)/fault/shift.log
	grep -E "^FAIL chain +4: marker of chain 3 " $(SCAN_DIR)/fault/shift.log
	grep -E "^FAIL chain +7: no marker " $(SCAN_DIR)/fault/shift.log

# Picture of the routed layout
$(BUILD)/routed.png: $(ROUTED) flow/picture.tcl
	LAYOUT_DEF=$(ROUTED_DEF) IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui flow/picture.tcl \
	    > $(BUILD)/routed-picture.log 2>&1

routed-picture: $(BUILD)/routed.png

# Sign-off of the routed layout: timing, electrical, clocks, routing and antennas
signoff-route: $(VIEWS) $(BUILD)/check-routed.pass
	signoff run signoff/$(LEVEL).toml --only slack,electrical,clocks,routing,antenna --out $(BUILD)/signoff_route

# Equivalence of the placed netlist with the RTL
$(STAMPS)/equivalence: $(FLOW_DIR)/$(LAST_STAGE).odb $(SYNTH_NETLIST) $(RTL) $(EQUIVALENCE_FILES) FORCE
	$(refresh)

$(BUILD)/equivalence.pass: $(STAMPS)/equivalence
	@echo "Equivalence check of $(LAST_STAGE) against the RTL"
	$(check_equivalence)
	touch $@

equivalence: $(BUILD)/equivalence.pass

# Equivalence of the routed netlist with the RTL, in a folder of its own
$(BUILD)/equivalence-routed.pass: LAST_STAGE := 15_finish
$(BUILD)/equivalence-routed.pass: EQ_DIR = $(shell readlink -f $(BUILD))/equivalence-routed

$(BUILD)/equivalence-routed.pass: $(ROUTED) $(SYNTH_NETLIST) $(RTL) $(EQUIVALENCE_FILES)
	@echo "Equivalence check of 15_finish against the RTL"
	$(check_equivalence)
	touch $@

equivalence-routed: $(BUILD)/equivalence-routed.pass

# Early sign-off of the constraints and taps on the placed layout
$(STAMPS)/early: $(PLACED_DEF) $(MODE_SDC) $(wildcard signoff/*.toml) $(DESIGN) FORCE
	$(refresh)

$(BUILD)/early.pass: $(STAMPS)/early
	@echo "Early sign-off on $(PLACED_DEF)"
	signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF) > $(BUILD)/early.log 2>&1 || { tail -30 $(BUILD)/early.log; exit 1; }
	tail -1 $(BUILD)/early.log
	touch $@

early: $(BUILD)/early.pass

# Floorplan and scan targets of the placed layout
$(STAMPS)/check-floorplan: $(PLACED_DEF) flow/check_floorplan.tcl flow/judge.tcl flow/settings.tcl $(LEVEL_SETTINGS) \
    flow/pins.csv FORCE
	$(refresh)

$(BUILD)/check-floorplan.pass: $(STAMPS)/check-floorplan
	@echo "Floorplan check of $(PLACED_DEF)"
	LAYOUT_DEF=$(PLACED_DEF) openroad -exit -no_init -threads 8 flow/check_floorplan.tcl > $(BUILD)/check-floorplan.log 2>&1 \
	    || { tail -30 $(BUILD)/check-floorplan.log; exit 1; }
	grep -E "^(PASS|FAIL)" $(BUILD)/check-floorplan.log
	touch $@

check-floorplan: $(BUILD)/check-floorplan.pass

# Show that the floorplan check fails on a profile buffer turned the wrong way
check-floorplan-fault: $(PLACED_DEF)
	sed '/^ *- u_prof0.u_macro /s/ FS ;/ N ;/' $(PLACED_DEF) > $(FLOW_DIR)/fault_orientation.def
	! LAYOUT_DEF=$(FLOW_DIR)/fault_orientation.def openroad -exit -no_init -threads 8 flow/check_floorplan.tcl \
	    > $(BUILD)/check-floorplan-fault.log 2>&1
	grep "^FAIL orientation/u_prof0" $(BUILD)/check-floorplan-fault.log

# Show that it fails on an SRAM turned by 90 degrees, on two west pins swapped and
# on a die 60 um wider than the derivative's slot
check-floorplan-turn-fault: $(PLACED_DEF)
	sed -e '/^ *- u_cal_odd.u_macro /s/ FS ;/ W ;/' -e 's/^DIEAREA ( 0 0 ) ( 3040000 1680000 ) ;/DIEAREA ( 0 0 ) ( 3100000 1680000 ) ;/' \
	    -e '/^    - stripe_row\[7\] /,/ ;$$/s/ 785060 )/ 786420 )/' \
	    -e '/^    - stripe_row\[15\] /,/ ;$$/s/ 786420 )/ 785060 )/' $(PLACED_DEF) > $(FLOW_DIR)/fault_turn.def
	! LAYOUT_DEF=$(FLOW_DIR)/fault_turn.def openroad -exit -no_init -threads 8 flow/check_floorplan.tcl \
	    > $(BUILD)/check-floorplan-turn-fault.log 2>&1
	grep "^FAIL turn/u_cal_odd: R90" $(BUILD)/check-floorplan-turn-fault.log
	grep "^FAIL outline: die 3100.0 x 1680.0 um" $(BUILD)/check-floorplan-turn-fault.log
	grep "^FAIL pin_order/west: .* first difference: stripe_row\[15\] where stripe_row\[7\] is expected" \
	    $(BUILD)/check-floorplan-turn-fault.log

# Show that it fails on a chain that ends on a synchronizer's first stage
check-floorplan-chain-fault: $(PLACED_DEF)
	LAYOUT_DEF=$(PLACED_DEF) FAULT_DEF=$(FLOW_DIR)/fault_chain_end.def openroad -exit -no_init -threads 8 \
	    flow/fault_chain_end.tcl > $(BUILD)/fault-chain-end.log 2>&1 || { tail -20 $(BUILD)/fault-chain-end.log; exit 1; }
	! LAYOUT_DEF=$(FLOW_DIR)/fault_chain_end.def openroad -exit -no_init -threads 8 flow/check_floorplan.tcl \
	    > $(BUILD)/check-floorplan-chain-fault.log 2>&1
	grep "^FAIL chain/0: .*ends on synchronizer stage u_core_reset_sync" $(BUILD)/check-floorplan-chain-fault.log

# Pins of the routed layout against the pin table, which holds release 1.0's
# Only the rows are compared, since each table's header names its own layout.
compare_pins = python3 scripts/pin_table.py $(1) "$(1)" $(2) && diff <(grep -v '^\#' $(PIN_CSV)) <(grep -v '^\#' $(2)) > $(2:.csv=.diff)

$(BUILD)/pins.pass: $(ROUTED) $(PIN_CSV) scripts/pin_table.py
	@echo "Pins of $(ROUTED_DEF) against $(PIN_CSV)"
	$(call compare_pins,$(ROUTED_DEF),$(BUILD)/pins-routed.csv) || { cat $(BUILD)/pins-routed.diff; exit 1; }
	touch $@

check-pins: $(BUILD)/pins.pass

# Show that the pin stage stops on a port without a row and on a row without a
# port, and that the comparison fails on a moved pin
PINS_FAULT_DIR := $(FLOW_DIR)/pins-fault

pins-fault: $(FLOW_DIR)/1_floorplan.odb $(ROUTED) flow/2_pins.tcl $(PIN_CSV) scripts/pin_table.py
	rm -rf $(PINS_FAULT_DIR) && mkdir -p $(PINS_FAULT_DIR)/missing $(PINS_FAULT_DIR)/extra
	ln -s $(abspath $(FLOW_DIR)/1_floorplan.odb) $(PINS_FAULT_DIR)/missing/
	ln -s $(abspath $(FLOW_DIR)/1_floorplan.odb) $(PINS_FAULT_DIR)/extra/
	grep -v '^stripe_valid,' $(PIN_CSV) > $(PINS_FAULT_DIR)/missing.csv
	{ cat $(PIN_CSV); echo 'stripe_enable,west,met3,1000.000'; } > $(PINS_FAULT_DIR)/extra.csv
	$(call stage_stops,2_pins,$(PINS_FAULT_DIR)/missing,PIN_TABLE=$(PINS_FAULT_DIR)/missing.csv FLOW_OUT=$(PINS_FAULT_DIR)/missing)
	grep "ports without a row: 1 (stripe_valid)" $(PINS_FAULT_DIR)/missing/2_pins.log
	$(call stage_stops,2_pins,$(PINS_FAULT_DIR)/extra,PIN_TABLE=$(PINS_FAULT_DIR)/extra.csv FLOW_OUT=$(PINS_FAULT_DIR)/extra)
	grep "rows without a port: 1 (stripe_enable)" $(PINS_FAULT_DIR)/extra/2_pins.log
	sed -E '/^    - wear_valid /,/ N ;$$/s/\( ([0-9]+) 987700 \)/( \1 990420 )/' $(ROUTED_DEF) > $(PINS_FAULT_DIR)/moved.def
	! ( $(call compare_pins,$(PINS_FAULT_DIR)/moved.def,$(PINS_FAULT_DIR)/moved.csv) )
	grep "^> wear_valid,east,met3,990.420" $(PINS_FAULT_DIR)/moved.diff

# Picture of the placed layout
$(STAMPS)/picture: $(PLACED_DEF) flow/picture.tcl FORCE
	$(refresh)

PLACED_PICTURE := runs/$(if $(filter $(LEVEL),$(TOP)),,$(LEVEL)-)placed.png

$(PLACED_PICTURE): $(STAMPS)/picture
	LAYOUT_DEF=$(PLACED_DEF) IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui flow/picture.tcl \
	    > $(BUILD)/picture.log 2>&1

picture: $(PLACED_PICTURE)

# Flow part of CI: synthesis to placement, equivalence, early sign-off and the floorplan check
ci-flow: place equivalence early check-floorplan check-floorplan-fault check-floorplan-chain-fault

# Cells of each unit in the synthesized netlist
unit-cells: $(SYNTH_NETLIST)
	python3 scripts/unit_cells.py $(SYNTH_NETLIST)

# Model self-tests
model-tests:
	@for test in model/test_*.py; do echo "Model test $$test"; python3 $$test || exit 1; done

# Testbench and its coverage through the sign-off command, and its mutation check
bench: $(RTL) $(BENCH_FILES)
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage --out $(BUILD)/signoff_bench

mutants: $(RTL) $(BENCH_FILES)
	signoff run signoff/$(LEVEL).toml --only mutants --out $(BUILD)/signoff_mutants

# Own simulations: every run, the four-state check and the clock-gate check in blanking
bench-prepare: $(RTL) $(BENCH_FILES)
	python3 scripts/bench.py prepare

bench-sim: bench-prepare
	$(run_bench)

four-state: bench-prepare
	$(run_four_state)

check-gate-idle: bench-prepare
	$(call run_gate_idle,16)

# Checks of the grade's own clock gates and of the spare cells, which run in
# the build folder of the grade, its metal revision or the derivative
ifeq ($(filter $(LEVEL),$(GRADE) $(METAL) $(COMPACT)),)
sram-gate sram-gate-fault spare-cells spare-cells-fault spare-cells-routed spares-drc spares-picture:
	$(MAKE) --no-print-directory LEVEL=$(GRADE) $@
else

# Spare-cell groups of the placed layout: list, mix, free sites beside the
# tie cells, and how far legalization moved them
SPARE_LEF := $(TECH_LEF),$(CELL_LEF)
# The derivative's spare cells must take 1.5% to 2.5% of the cell area.
SPARE_SHARE := $(if $(filter $(COMPACT),$(LEVEL)),--share 1.5 2.5)

$(BUILD)/spare-cells.pass: $(PLACED_DEF) scripts/spare_cells.py
	rm -f $@
	python3 scripts/spare_cells.py $(PLACED_DEF) --lef $(SPARE_LEF) --moved-from $(FLOW_DIR)/9_repair.def \
	    --table $(BUILD)/spare-cells.csv $(SPARE_SHARE) | tee $(BUILD)/spare-cells.log
	touch $@

spare-cells: $(BUILD)/spare-cells.pass

# Show that the share check fails where the spare cells take less than the least share
spare-cells-fault: $(PLACED_DEF) scripts/spare_cells.py
	! python3 scripts/spare_cells.py $(PLACED_DEF) --lef $(SPARE_LEF) --share 2.5 3.5 > $(BUILD)/spare-cells-fault.log
	grep "^FAIL spare cells take .* outside 2.5 to 3.5%" $(BUILD)/spare-cells-fault.log

# The same on the routed layout, where only fill cells may stand beside a
# tie cell and no later repair may have removed or resized a spare cell, into
# the committed table of the groups
spare-cells-routed: $(ROUTED) scripts/spare_cells.py
	python3 scripts/spare_cells.py $(ROUTED_DEF) --lef $(SPARE_LEF) --moved-from $(PLACED_DEF) \
	    --table runs/$(LEVEL)-spare-cells.csv $(SPARE_SHARE) | tee $(BUILD)/spare-cells-routed.log

# One group legalized alone, filled and checked by the kit's DRC deck, then
# the fault: its tie cell abutting an o21ai_0 and an and3_1 without the
# padding, which must break npc.2 twice and fail the free-site check
# The deck writes its report relative to the GDS's folder and exits 0 when it
# cannot, so every path is absolute and drc_report.py fails on a missing file.
SPARES_DRC := $(abspath $(BUILD))/spares-drc
KIT_DRC_DECK := $(PDK_ROOT)/sky130A/libs.tech/klayout/drc/sky130A_mr.drc

# Kit DRC of GDS $(1) with top cell $(2), into report $(3)
define kit_drc
	rm -f $(3)
	klayout -b -r $(KIT_DRC_DECK) -rd input=$(1) -rd report=$(3) -rd top_cell=$(2) -rd topcell=$(2) \
	    -rd thr=2 -rd threads=2 -rd feol=1 -rd beol=1 -rd offgrid=1 > $(basename $(3)).log 2>&1
endef

$(BUILD)/spares-drc.pass: tests/spares/one_group.tcl tests/spares/drc_report.py flow/spares.tcl flow/settings.tcl \
    $(LEVEL_SETTINGS) flow/merge_gds.py scripts/spare_cells.py $(SRAM_LEF)
	rm -f $@
	@echo "One spare group"
	$(call place_spare_group,$(SPARES_DRC)/good,0)
	$(call merge_gds,$(SPARES_DRC)/good/spare_block.def,$(SPARES_DRC)/good/spare_block.gds)
	$(call kit_drc,$(SPARES_DRC)/good/spare_block.gds,spare_block,$(SPARES_DRC)/good/drc.lyrdb)
	python3 tests/spares/drc_report.py $(SPARES_DRC)/good/drc.lyrdb
	python3 scripts/spare_cells.py $(SPARES_DRC)/good/spare_block.def --lef $(SPARE_LEF)
	@echo "One spare group with its tie cell abutting two cells"
	$(call place_spare_group,$(SPARES_DRC)/fault,1)
	$(call merge_gds,$(SPARES_DRC)/fault/spare_block.def,$(SPARES_DRC)/fault/spare_block.gds)
	$(call kit_drc,$(SPARES_DRC)/fault/spare_block.gds,spare_block,$(SPARES_DRC)/fault/drc.lyrdb)
	! python3 tests/spares/drc_report.py $(SPARES_DRC)/fault/drc.lyrdb > $(SPARES_DRC)/fault/drc_report.log
	grep "npc.2: 2" $(SPARES_DRC)/fault/drc_report.log
	! python3 scripts/spare_cells.py $(SPARES_DRC)/fault/spare_block.def --lef $(SPARE_LEF) \
	    > $(SPARES_DRC)/fault/spare_cells.log
	grep "FAIL 1 tie cells without a free site on both sides" $(SPARES_DRC)/fault/spare_cells.log
	touch $@

spares-drc: $(BUILD)/spares-drc.pass

# Picture of the placed layout with the spare cells highlighted
runs/$(LEVEL)-spares.png: $(PLACED_DEF) flow/picture_spares.tcl
	LAYOUT_DEF=$(PLACED_DEF) IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui flow/picture_spares.tcl \
	    > $(BUILD)/spares-picture.log 2>&1 || { tail -20 $(BUILD)/spares-picture.log; exit 1; }

spares-picture: runs/$(LEVEL)-spares.png

# SRAM wrapper of the grade alone, with the kit's models that bench-prepare copies
SRAM_GATE_DIR := $(BUILD)/sram_gate
SRAM_GATE_FAULT_DIR := $(SRAM_GATE_DIR)/fault
SRAM_GATE_MODELS = $(BUILD)/bench/kit/$(SRAM).v $(BUILD)/bench/kit/sky130_fd_sc_hd_clock_gate.v rtl/rpe_clock_gate.sv
SRAM_GATE_SEED ?= 1

sram-gate: bench-prepare
	mkdir -p $(SRAM_GATE_DIR)
	$(call simulate_sram_gate,$(SRAM_GATE_MODELS) rtl/grade/rpe_sram_512x32.sv tests/sram_gate/sram_gate_tb.sv) \
	    +seed=$(SRAM_GATE_SEED) 2>&1 | tee $(SRAM_GATE_DIR)/sram_gate.log \
	    | grep --line-buffered -E "^(sram_gate|SRAM GATE|ERROR)"
	grep -q "^SRAM GATE PASS" $(SRAM_GATE_DIR)/sram_gate.log

# Show that the testbench fails on a copy of the wrapper whose gates pass every edge
sram-gate-fault: bench-prepare
	rm -rf $(SRAM_GATE_FAULT_DIR) && mkdir -p $(SRAM_GATE_FAULT_DIR)
	sed "s/\.enable\( *\)(p[01]_select)/.enable\1(1'b1)/" rtl/grade/rpe_sram_512x32.sv \
	    > $(SRAM_GATE_FAULT_DIR)/rpe_sram_512x32.sv
	test $$(grep -c "\.enable *(1'b1)" $(SRAM_GATE_FAULT_DIR)/rpe_sram_512x32.sv) -eq 2
	! $(call simulate_sram_gate,$(SRAM_GATE_MODELS) $(SRAM_GATE_FAULT_DIR)/rpe_sram_512x32.sv \
	    tests/sram_gate/sram_gate_tb.sv) +seed=$(SRAM_GATE_SEED) > $(SRAM_GATE_FAULT_DIR)/sram_gate.log 2>&1
	grep -E "^sram_gate: errors in clk0 edges [1-9][0-9]*, clk1 edges [1-9]" $(SRAM_GATE_FAULT_DIR)/sram_gate.log
	grep "^SRAM GATE FAIL" $(SRAM_GATE_FAULT_DIR)/sram_gate.log

endif

# The grade and its metal revision check the clock gates of their own RTL
ifeq ($(filter $(LEVEL),$(GRADE) $(METAL)),)
check-gate-known check-gate-known-fault:
	$(MAKE) --no-print-directory LEVEL=$(GRADE) $@
else

# Known gate enables and SRAM clocks from the first edge after a core reset, and
# no SRAM write during one, checked inside the grade in four states
GATE_KNOWN_FILES := $(addprefix tests/gate_known/,rpe_gate_known_pkg.sv rpe_gate_known_check.sv \
    rpe_macro_known_check.sv rpe_gate_known_summary.sv gate_known_bind.sv)
GATE_KNOWN_DIR := $(BUILD)/gate_known
# The metal revision's testbench runs RING_ERR's test after the second of these.
GATE_KNOWN_LOGS := four_state.log run_test_reset_core.log \
    run_test_reset_both_seed_5$(if $(filter $(LEVEL),$(METAL)),_then_ring_err_hold).log

# The lanes, the refiner, both ports of the eight SRAMs and the 32 segment FIFO entries
GATE_KNOWN_GATES := 50
GATE_KNOWN_MACROS := 8

check-gate-known: bench-prepare
	rm -rf $(GATE_KNOWN_DIR)/runs && mkdir -p $(GATE_KNOWN_DIR)/runs
	BENCH_OUT=$(GATE_KNOWN_DIR)/runs python3 scripts/bench.py four-state -- \
	    $(call simulate_gate_known,$(BUILD)/bench/files.f)
	BENCH_OUT=$(GATE_KNOWN_DIR)/runs python3 scripts/bench.py run --only test=reset_core "test=reset_both +seed=5" -- \
	    $(call simulate_gate_known,$(BUILD)/bench/files.f)
	for log in $(addprefix $(GATE_KNOWN_DIR)/runs/,$(GATE_KNOWN_LOGS)); do \
	    grep -H "^gate_known: " $$log; \
	    grep -q "^GATE KNOWN PASS" $$log || { echo "no GATE KNOWN PASS in $$log"; exit 1; }; \
	done

# Show that the check fails on a refiner enable without its reset, and on profile
# buffers selected while the core is in reset, each in the four-state run
UNRESET_DIR := $(GATE_KNOWN_DIR)/fault/unreset
RESET_WRITE_DIR := $(GATE_KNOWN_DIR)/fault/reset_write

check-gate-known-fault: bench-prepare
	rm -rf $(GATE_KNOWN_DIR)/fault && mkdir -p $(UNRESET_DIR) $(RESET_WRITE_DIR)
	sed '0,/^ *refiner_enable <= 1.b0;$$/{//d}' rtl/rpe_gn_refiner.sv > $(UNRESET_DIR)/rpe_gn_refiner.sv
	test $$(diff rtl/rpe_gn_refiner.sv $(UNRESET_DIR)/rpe_gn_refiner.sv | grep -c "^<") -eq 1
	sed 's|.*/rtl/rpe_gn_refiner.sv$$|$(abspath $(UNRESET_DIR))/rpe_gn_refiner.sv|' $(BUILD)/bench/files.f \
	    > $(UNRESET_DIR)/files.f
	grep -x "$(abspath $(UNRESET_DIR))/rpe_gn_refiner.sv" $(UNRESET_DIR)/files.f
	! BENCH_OUT=$(UNRESET_DIR) python3 scripts/bench.py four-state -- \
	    $(call simulate_gate_known,$(UNRESET_DIR)/files.f)
	grep -m1 "u_cg_refiner.u_gate_known_check: enable x at a rising edge" $(UNRESET_DIR)/four_state.log
	grep "^GATE KNOWN FAIL" $(UNRESET_DIR)/four_state.log
	sed 's/^\( *mem_p0_en\[PROF0 + b\] *= .*\);$$/\1 || !rst_n;/' $(BUILD)/rtl/sylph_rpe.sv \
	    > $(RESET_WRITE_DIR)/sylph_rpe.sv
	test $$(grep -c "|| !rst_n;$$" $(RESET_WRITE_DIR)/sylph_rpe.sv) -eq 1
	sed 's|.*/rtl/sylph_rpe.sv$$|$(abspath $(RESET_WRITE_DIR))/sylph_rpe.sv|' $(BUILD)/bench/files.f \
	    > $(RESET_WRITE_DIR)/files.f
	grep -x "$(abspath $(RESET_WRITE_DIR))/sylph_rpe.sv" $(RESET_WRITE_DIR)/files.f
	! BENCH_OUT=$(RESET_WRITE_DIR) python3 scripts/bench.py four-state -- \
	    $(call simulate_gate_known,$(RESET_WRITE_DIR)/files.f)
	grep -m1 "u_prof0.u_macro.u_macro_known_check: port 0 written in core reset" $(RESET_WRITE_DIR)/four_state.log
	grep "^GATE KNOWN FAIL" $(RESET_WRITE_DIR)/four_state.log

endif

# The metal revision's register file alone, driven at its event inputs, with
# its mutants against that testbench and against the top-level one
REGS_BENCH_DIR := $(BUILD)/regs_bench
REGS_RTL := $(BUILD)/rtl/rpe_pkg.sv $(BUILD)/rtl/rpe_regs.sv eco/rpe_regs_unit.sv
REGS_SEEDS := 1 2

ifneq ($(LEVEL),$(METAL))
regs-bench regs-bench-fault regs-mutants regs-mutants-top:
	$(MAKE) --no-print-directory LEVEL=$(METAL) $@
else

regs-bench: $(REGS_RTL) eco/rpe_regs_tb.sv
	mkdir -p $(REGS_BENCH_DIR)
	for seed in $(REGS_SEEDS); do \
	    $(call simulate_regs,$(REGS_RTL) eco/rpe_regs_tb.sv +seed=$$seed,$(REGS_BENCH_DIR)/seed$$seed.log); \
	    grep -E "^(\[regs|ERROR|BENCH)" $(REGS_BENCH_DIR)/seed$$seed.log; \
	    test "$$(grep -E '^BENCH (PASS|FAIL)' $(REGS_BENCH_DIR)/seed$$seed.log | tail -1)" = "BENCH PASS"; \
	done

# Show that the testbench fails on the released register file, which reads the
# old ID and wraps its error counters
regs-bench-fault: rtl/rpe_pkg.sv rtl/rpe_regs.sv eco/rpe_regs_unit.sv eco/rpe_regs_tb.sv
	mkdir -p $(REGS_BENCH_DIR)
	$(call simulate_regs,rtl/rpe_pkg.sv rtl/rpe_regs.sv eco/rpe_regs_unit.sv eco/rpe_regs_tb.sv +seed=1,$(REGS_BENCH_DIR)/fault.log) || true
	grep -m1 "after power-up: ID reads 52504501, expected 52504502" $(REGS_BENCH_DIR)/fault.log
	grep -m1 "STATUS with DROPPED at 0x8000 reads 00000000, expected 00000010" $(REGS_BENCH_DIR)/fault.log
	grep -m1 -E "with DROPPED held: DROPPED reads 0000[0-9a-f]{4}, expected 8000" $(REGS_BENCH_DIR)/fault.log
	test "$$(grep -E '^BENCH (PASS|FAIL)' $(REGS_BENCH_DIR)/fault.log | tail -1)" = "BENCH FAIL"

# The register file as its own top, and the top with every other unit kept
regs-mutants: $(REGS_RTL) eco/rpe_regs_tb.sv eco/rpe_regs.json
	signoff run signoff/rpe_regs.toml --only mutants --out $(BUILD)/signoff_regs_mutants

regs-mutants-top: $(RTL) $(BENCH_FILES)
	signoff run signoff/rpe_regs_top.toml --only mutants --out $(BUILD)/signoff_regs_top_mutants

endif

# Everything that CI runs, each step counted
CI_STEPS := model-tests bench four-state check-gate-idle mutants ci-flow ci-grade-bench ci-grade-mutants ci-grade \
    ci-meco-bench ci-meco-mutants ci-meco ci-compact synth-shared synth-shared-fault

# The grade has RTL of its own, so CI runs the locked testbench, coverage and
# mutants on it too, with the checks of its clock gates, and takes its flow to
# placement, with its equivalence, early sign-off and floorplan checks.
ci-grade-bench:
	$(MAKE) --no-print-directory LEVEL=$(GRADE) bench four-state check-gate-idle sram-gate sram-gate-fault \
	    check-gate-known check-gate-known-fault

ci-grade-mutants:
	$(MAKE) --no-print-directory LEVEL=$(GRADE) mutants

ci-grade:
	$(MAKE) --no-print-directory LEVEL=$(GRADE) place equivalence early check-floorplan spare-cells

# The metal revision runs its patched testbench on its patched RTL, the
# register file's own testbench, and the mutants of the register file.
ci-meco-bench:
	$(MAKE) --no-print-directory LEVEL=$(METAL) bench four-state regs-bench regs-bench-fault

ci-meco-mutants:
	$(MAKE) --no-print-directory LEVEL=$(METAL) regs-mutants regs-mutants-top

# CI does not place its layout, so its constraints are held to its limits on
# its synthesized netlist.
ci-meco:
	$(MAKE) --no-print-directory LEVEL=$(METAL) early-synth early-synth-fault

# The compact derivative has the base's RTL, so CI takes its own layout to
# placement, with its equivalence, early sign-off, floorplan check and its
# failing cases, and the spare-cell list.
ci-compact:
	$(MAKE) --no-print-directory LEVEL=$(COMPACT) place equivalence early check-floorplan check-floorplan-fault \
	    check-floorplan-turn-fault spare-cells spare-cells-fault

# The derivative's synthesis reads the base's RTL with constraints that differ
# only in the hold uncertainty and the transition limit, and its netlist must
# be the base's. Both netlists must already be built.
synth-shared:
	cmp build/synth/$(TOP).v build/$(COMPACT)/synth/$(TOP).v
	@echo "PASS synthesis of $(COMPACT) equals the base's: $$(grep -c ' sky130_' build/synth/$(TOP).v) cell lines"

# Show that the comparison fails on a netlist with one cell renamed
synth-shared-fault:
	mkdir -p $(CI_DIR)
	sed '0,/ sky130_fd_sc_hd__nand2_1 /s// sky130_fd_sc_hd__nand2_2 /' build/$(COMPACT)/synth/$(TOP).v > $(CI_DIR)/synth-fault.v
	! cmp build/synth/$(TOP).v $(CI_DIR)/synth-fault.v

# Lanes of CI steps, one build folder each, which run side by side
# A lane's steps run in order, and each writes its log under build/ci.
CI_LANES := base grade metal compact
CI_LANE_base := model-tests bench four-state check-gate-idle mutants ci-flow
CI_LANE_grade := ci-grade-bench ci-grade-mutants ci-grade
CI_LANE_metal := ci-meco-bench ci-meco-mutants ci-meco
CI_LANE_compact := ci-compact
CI_LANE_final := synth-shared synth-shared-fault
CI_DIR := build/ci

$(addprefix ci-lane-,$(CI_LANES) final): ci-lane-%:
	@for step in $(CI_LANE_$*); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	        echo "== $$step passed in $$(( $$(date +%s) - start )) s"; \
	    else \
	        echo "== $$step FAILED in $$(( $$(date +%s) - start )) s, last lines of $(CI_DIR)/$$step.log:"; \
	        tail -30 $(CI_DIR)/$$step.log; \
	    fi; \
	done

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR); \
	start=$$(date +%s); \
	for lane in $(CI_LANES); do \
	    $(MAKE) --no-print-directory ci-lane-$$lane > $(CI_DIR)/lane-$$lane.log 2>&1 & \
	done; \
	wait; \
	$(MAKE) --no-print-directory ci-lane-final > $(CI_DIR)/lane-final.log 2>&1; \
	for lane in $(CI_LANES) final; do echo "== lane $$lane"; cat $(CI_DIR)/lane-$$lane.log; done; \
	passed=$$(cat $(CI_DIR)/lane-*.log | grep -c '^== .* passed in' || true); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "ci: $$passed passed, $$failed failed, in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

tool-versions:
	$(tool_versions)

# Timing ECO
# The ECO script edits the routed base database, so the base's RTL and scripts
# stay as they are and make rebuilds the base first.
ECO_DIR := $(BUILD)/eco
ECO := $(ECO_DIR)/$(TOP)_eco
ECO_FLOW_SDC := eco/$(TOP)_eco_func.sdc constraints/$(TOP)_flow.sdc
ECO_FILES := eco/eco.tcl eco/$(TOP)_eco_func.sdc eco/$(TOP)_eco_shift.sdc flow/corners.tcl flow/write_views.tcl \
    $(FLOW_COMMON)

$(STAMPS)/eco: $(ROUTED) $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef $(ECO_FILES) FORCE
	$(refresh)

$(ECO).odb: $(STAMPS)/eco
	mkdir -p $(ECO_DIR)
	@echo "Timing ECO on $(ROUTED)"
	$(run_eco)
	grep -E "^(Pins over|Hold WNS|Setup WNS|ECO cells in all)" $(ECO_DIR)/eco.log

$(addprefix $(ECO),.def .v _bloated.lef) $(ECO_DIR)/touched.txt: $(ECO).odb ;

$(ECO).lef: $(ECO)_bloated.lef flow/abstract_met5.tcl $(TECH_LEF)
	tclsh flow/abstract_met5.tcl $(TECH_LEF) $< $@

$(ECO)_%.spef: $(ECO).odb flow/extract.tcl
	$(call extract_views,$*,$(ECO).def,$@)

# Standalone constraints of each mode, the base's with the ECO's targets in place
$(ECO)_func.sdc $(ECO)_shift.sdc: $(ECO)_%.sdc: eco/$(TOP)_eco_%.sdc constraints/$(TOP)_%.sdc $(ECO).odb \
    $(ECO)_slow.spef $(ECO)_fast.spef flow/handoff_sdc.tcl
	$(call write_handoff_sdc,$<,$(ECO).def,$(ECO)_CORNER.spef,$@)

$(ECO)_view.sdc: $(ECO)_func.sdc
	$(call view_sdc,$<,$@)

$(ECO)_%.lib: $(ECO).odb $(ECO)_%.spef $(ECO)_view.sdc flow/views.tcl flow/load_corner.tcl
	$(call write_timing_view,$*,$(ECO)_view.sdc,$(ECO).odb,$(ECO))

$(ECO).gds: $(ECO).odb flow/merge_gds.py
	$(call merge_gds,$(ECO).def,$@)

ECO_VIEWS := $(addprefix $(ECO),.gds .lef _slow.lib _typical.lib _fast.lib .v _slow.spef _typical.spef _fast.spef \
    _func.sdc _shift.sdc)

eco: $(ECO_VIEWS)

# Cells that the ECO touched, with figures before and after
$(ECO_DIR)/figures_before_%.txt: $(ECO_DIR)/touched.txt eco/figures.tcl flow/load_corner.tcl
	$(call eco_figures,$(ROUTED),$(VIEWS_DIR)/$(TOP)_$*.spef,$*,$@)

$(ECO_DIR)/figures_after_%.txt: $(ECO_DIR)/touched.txt eco/figures.tcl flow/load_corner.tcl
	$(call eco_figures,$(ECO).odb,$(ECO)_$*.spef,$*,$@)

ECO_FIGURES := $(addprefix $(ECO_DIR)/figures_,before_slow.txt before_fast.txt after_slow.txt after_fast.txt)

runs/eco-cells.csv: $(ECO_FIGURES) eco/cells_table.py
	python3 eco/cells_table.py $(ECO_DIR)/touched.txt $(ECO_FIGURES) $@

eco-cells: runs/eco-cells.csv

# ECO limits, and the routed check with the ECO's constraints
$(BUILD)/check-eco.pass: $(ROUTED_DEF) $(ECO).def $(ECO)_slow.spef $(ECO)_fast.spef eco/check_eco.py \
    flow/check_routed.tcl flow/judge.tcl flow/load_corner.tcl
	@echo "ECO check of $(ECO).def"
	python3 eco/check_eco.py $(ROUTED_DEF) $(ECO).def > $(BUILD)/check-eco.log 2>&1 || { cat $(BUILD)/check-eco.log; exit 1; }
	grep -E "^(PASS|FAIL|FIGURE)" $(BUILD)/check-eco.log
	export ROUTED_TARGETS=eco; $(call routed_checks,eco/$(TOP)_eco_,$(ECO).def,$(ECO)_CORNER.spef,$(BUILD)/check-eco-)
	touch $@

check-eco: $(BUILD)/check-eco.pass

# The ECO's hold buffers may stand on scan paths, so its netlist is shifted too
$(BUILD)/scan-shift-eco.pass: $(ECO).v $(SCAN_SRAM_MODEL) $(SCAN_FILES)
	@echo "Scan shift of $<"
	$(call scan_shift,$<,$(SCAN_DIR)/eco)
	touch $@

scan-shift-eco: $(BUILD)/scan-shift-eco.pass

# Show that the ECO check fails on a start cell moved by 20 um
check-eco-fault: $(ECO).def eco/check_eco.py
	python3 eco/fault_move.py $(ECO).def $(ECO_DIR)/fault_moved.def
	! python3 eco/check_eco.py $(ROUTED_DEF) $(ECO_DIR)/fault_moved.def > $(BUILD)/check-eco-fault.log 2>&1
	grep "^FAIL moves: " $(BUILD)/check-eco-fault.log

# Chip-level trial of the met5 supply join on the abstract of each revision,
# with the block placed as the integration notes' section Supply says
JOIN_FILES := flow/supply_join.tcl flow/judge.tcl doc/integration.rst

# Trial of abstract $(1) with the block moved up by $(2) um, into DEF $(3) and log $(4)
# The derivative's strap positions stand in a section of their own.
JOIN_SECTION := $(if $(filter $(COMPACT),$(LEVEL)),Supply of the compact derivative,Supply)

define supply_join
	JOIN_LEF=$(1) JOIN_SHIFT=$(2) JOIN_NOTES=doc/integration.rst JOIN_DEF=$(3) JOIN_SECTION="$(JOIN_SECTION)" \
	    openroad -exit -no_init -no_splash -threads 8 flow/supply_join.tcl > $(4) 2>&1
endef

# The base is tried with both revisions' abstracts, a grade with its own
JOIN_LEFS = $(VIEWS_DIR)/$(TOP).lef $(if $(filter $(LEVEL),$(TOP)),$(ECO).lef)

$(BUILD)/supply-join.pass: $(JOIN_LEFS) $(JOIN_FILES)
	status=0; \
	for lef in $(JOIN_LEFS); do \
	    log=$(BUILD)/supply-join-$$(basename $$lef .lef).log; \
	    echo "Supply join trial of $$lef"; \
	    $(call supply_join,$$lef,0,$${log%.log}.def,$$log) || status=1; \
	    grep -E "^(Chip|Block|PASS|FAIL)" $$log || status=1; \
	    grep -q "^PASS supply join" $$log || status=1; \
	done; \
	test $$status -eq 0
	touch $@

supply-join: $(BUILD)/supply-join.pass

# Show that the trial fails with the block half a strap pitch off, where each
# chip strap lands on a block strap of the other net
supply-join-fault: $(VIEWS_DIR)/$(TOP).lef $(JOIN_FILES)
	! $(call supply_join,$<,27.2,$(BUILD)/supply-join-fault.def,$(BUILD)/supply-join-fault.log)
	grep -E "^FAIL join/west: 0 of [1-9]" $(BUILD)/supply-join-fault.log
	grep -E "^FAIL join/east: 0 of [1-9]" $(BUILD)/supply-join-fault.log
	grep -E "^FAIL short: [1-9][0-9]* contacts .* [1-9][0-9]* of them with a pin of the other net" \
	    $(BUILD)/supply-join-fault.log

# Whole sign-off of the ECO revision
signoff-eco: $(ECO_VIEWS) $(BUILD)/check-eco.pass check-eco-fault $(BUILD)/scan-shift-eco.pass runs/eco-cells.csv
	signoff run signoff/$(TOP)_eco.toml --out $(BUILD)/signoff_eco $(SIGNOFF_FLAGS)

# Whole sign-off of both revisions, with the own checks that the command does not make, and the
# read-back of the views against these sign-offs
signoff-base: $(VIEWS) $(BUILD)/check-routed.pass check-routed-fault scan-shift scan-shift-fault bench-sim four-state \
    check-gate-idle $(BUILD)/pins.pass pins-fault $(ECO_VIEWS) $(BUILD)/check-eco.pass check-eco-fault \
    $(BUILD)/scan-shift-eco.pass runs/eco-cells.csv $(BUILD)/supply-join.pass supply-join-fault
	signoff run signoff/$(TOP).toml --out $(BUILD)/signoff_full $(SIGNOFF_FLAGS)
	signoff run signoff/$(TOP)_eco.toml --out $(BUILD)/signoff_eco $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory read-views read-views-fault

# Whole sign-off of every level
signoff: signoff-base
	$(MAKE) --no-print-directory LEVEL=$(GRADE) signoff-grade
	$(MAKE) --no-print-directory LEVEL=$(METAL) signoff-meco
	$(MAKE) --no-print-directory LEVEL=$(COMPACT) signoff-compact

# Hand-off views read back, a fresh timer session for each revision, mode,
# corner and step
# The reference session times the netlist with the sign-off's own parasitics
# and resolved constraints, which must be of the same layouts.
READ_DIR := $(BUILD)/read-views
READ_FILES := flow/read_views.tcl flow/judge.tcl tests/views/$(TOP)_wrapper.v
READ_MODES := func shift
READ_CORNERS := slow fast
SIGNOFF_DIR ?= $(BUILD)/signoff_full
ECO_SIGNOFF_DIR ?= $(BUILD)/signoff_eco

# Read views $(1) with layout $(2) and the sign-off in folder $(3), with logs
# and port slacks in $(4)
define read_views
	rm -rf $(4) && mkdir -p $(4); \
	for mode in $(READ_MODES); do \
	    kinds="reference block"; \
	    if [ $$mode = func ]; then kinds="$$kinds wrapper"; fi; \
	    for corner in $(READ_CORNERS); do \
	        for kind in $$kinds; do \
	            log=$(4)/$$kind-$$mode-$$corner.log; \
	            echo "Reading $(notdir $(1)) views, $$kind in the $$mode mode at the $$corner corner"; \
	            READ_KIND=$$kind READ_MODE=$$mode READ_CORNER=$$corner READ_VIEW=$(1) READ_SDC=$(1)_$$mode.sdc \
	                READ_LAYOUT=$(2) READ_SIGNOFF=$(3) READ_WRAPPER=tests/views/$(TOP)_wrapper.v READ_OUT=$(4) \
	                sta -no_init -no_splash -threads 8 -exit flow/read_views.tcl > $$log 2>&1 || status=1; \
	            grep -E "^(PASS|FAIL|FIGURE)" $$log || { status=1; tail -5 $$log; }; \
	        done; \
	    done; \
	done
endef

read-views: $(VIEWS) $(ECO_VIEWS) $(READ_FILES)
	status=0; \
	$(call read_views,$(VIEWS_DIR)/$(TOP),$(ROUTED_DEF),$(SIGNOFF_DIR),$(READ_DIR)/base); \
	$(call read_views,$(ECO),$(ECO).def,$(ECO_SIGNOFF_DIR),$(READ_DIR)/eco); \
	test $$status -eq 0

# Show that the read-back fails on a netlist without its parasitics, on
# constraints that read the environment and source the sign-off's helper, which
# the views do not hold, and on a sign-off listing that puts the setup slack
# of its first port endpoint 1 ps below what the layout gives
SLOW_CORNER_DIR := $(SIGNOFF_DIR)/timing/func/$(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(SLOW_LIB)))
FAULT_SIGNOFF := $(READ_DIR)/fault/signoff

read-views-fault: $(VIEWS) $(READ_FILES)
	rm -rf $(READ_DIR)/fault && mkdir -p $(READ_DIR)/fault
	ln -s $(abspath $(VIEWS_DIR)/$(TOP).v) $(READ_DIR)/fault/$(TOP).v
	! READ_KIND=block READ_MODE=func READ_CORNER=slow READ_VIEW=$(READ_DIR)/fault/$(TOP) \
	    READ_SDC=$(VIEWS_DIR)/$(TOP)_func.sdc READ_LAYOUT=$(ROUTED_DEF) READ_SIGNOFF=$(SIGNOFF_DIR) READ_OUT=$(READ_DIR)/fault \
	    sta -no_init -no_splash -threads 8 -exit flow/read_views.tcl > $(READ_DIR)/fault/block-slow.log 2>&1
	grep "^FAIL read: cannot read .*/fault/$(TOP)_slow.spef" $(READ_DIR)/fault/block-slow.log
	! READ_KIND=block READ_MODE=func READ_CORNER=slow READ_VIEW=$(VIEWS_DIR)/$(TOP) \
	    READ_SDC=constraints/$(TOP)_func.sdc READ_LAYOUT=$(ROUTED_DEF) READ_SIGNOFF=$(SIGNOFF_DIR) READ_OUT=$(READ_DIR)/fault \
	    sta -no_init -no_splash -threads 8 -exit flow/read_views.tcl > $(READ_DIR)/fault/block-source.log 2>&1
	grep "^FAIL sdc: constraints/$(TOP)_func.sdc reads the environment" $(READ_DIR)/fault/block-source.log
	grep "^FAIL sdc: .* sources /opt/signoff/sdc.tcl, which the views do not hold" $(READ_DIR)/fault/block-source.log
	mkdir -p $(FAULT_SIGNOFF)/timing/func/$(notdir $(SLOW_CORNER_DIR))
	ln -s $(abspath $(SIGNOFF_DIR))/parasitics $(FAULT_SIGNOFF)/parasitics
	ln -s $(abspath $(SLOW_CORNER_DIR))/effective.sdc $(FAULT_SIGNOFF)/timing/func/$(notdir $(SLOW_CORNER_DIR))/
	awk -F '\t' -v OFS='\t' 'NR == FNR { if (end == "" && $$1 == "slack" && $$2 == "max" && ($$6 !~ /\// || $$7 !~ /\//)) end = $$6; next } \
	    $$1 == "slack" && $$2 == "max" && $$6 == end { $$5 = sprintf("%.6f", $$5 - 0.001) } { print }' \
	    $(SLOW_CORNER_DIR)/sta.tsv $(SLOW_CORNER_DIR)/sta.tsv > $(FAULT_SIGNOFF)/timing/func/$(notdir $(SLOW_CORNER_DIR))/sta.tsv
	! READ_KIND=reference READ_MODE=func READ_CORNER=slow READ_VIEW=$(VIEWS_DIR)/$(TOP) \
	    READ_SDC=$(VIEWS_DIR)/$(TOP)_func.sdc READ_LAYOUT=$(ROUTED_DEF) READ_SIGNOFF=$(FAULT_SIGNOFF) READ_OUT=$(READ_DIR)/fault \
	    sta -no_init -no_splash -threads 8 -exit flow/read_views.tcl > $(READ_DIR)/fault/reference-slow.log 2>&1
	grep -E "^FAIL reference/ports: .* largest difference \+0\.00(09|10)[0-9]{2} ns" $(READ_DIR)/fault/reference-slow.log

# Power breakdown of a sign-off's workload: groups, units, SRAM ports and register banks
POWER_DIR ?= $(BUILD)/power
POWER_LIBS := --liberty $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib --liberty $(KIT_SRAM_LIB)

# Breakdown of sign-off folder $(1) into report $(2), with log $(3)
define power_breakdown
	python3 scripts/power_breakdown.py $(1) $(ROUTED_DEF) $(2) $(POWER_LIBS) > $(3) 2>&1
endef

power-breakdown: scripts/power_breakdown.py
	mkdir -p $(POWER_DIR)
	@echo "Power breakdown of $(SIGNOFF_DIR)"
	$(call power_breakdown,$(SIGNOFF_DIR),$(POWER_DIR)/breakdown.txt,$(POWER_DIR)/breakdown.log) \
	    || { tail -5 $(POWER_DIR)/breakdown.log; exit 1; }
	tail -2 $(POWER_DIR)/breakdown.log

# Show that the breakdown stops on a garbled activity line
POWER_FAULT_DIR := $(POWER_DIR)/fault

power-breakdown-fault: scripts/power_breakdown.py
	rm -rf $(POWER_FAULT_DIR) && mkdir -p $(POWER_FAULT_DIR)/activity
	ln -s $(abspath $(SIGNOFF_DIR))/report.json $(abspath $(SIGNOFF_DIR))/power $(POWER_FAULT_DIR)/
	sed '1000s/} *$$//' $(SIGNOFF_DIR)/activity/activity.tcl > $(POWER_FAULT_DIR)/activity/activity.tcl
	! $(call power_breakdown,$(POWER_FAULT_DIR),$(POWER_FAULT_DIR)/breakdown.txt,$(POWER_DIR)/fault.log)
	grep "activity.tcl:1000: unparsable line" $(POWER_DIR)/fault.log

# Power of the placed layout, with ideal clocks and the placement's wire
# estimate, on the workload activity of a sign-off
POWER_ACTIVITY ?= $(SIGNOFF_DIR)/activity/activity.tcl

power-placed: $(FLOW_DIR)/$(LAST_STAGE).odb flow/power_placed.tcl
	mkdir -p $(POWER_DIR)
	$(call power_placed,$(FLOW_DIR)/$(LAST_STAGE).odb,$(POWER_ACTIVITY),$(POWER_DIR)/placed.log)
	grep -E "^(Activity|PASS|FAIL)" $(POWER_DIR)/placed.log
	grep -A 9 "^Group" $(POWER_DIR)/placed.log

# Speed grade
# Its abstract must equal the base's in outline, pins and supply pins, so that
# the chip takes either grade in the same slot.
# The metal revision's abstract must equal the grade's.
BASE_LEF := $(if $(filter $(LEVEL),$(METAL)),build/$(GRADE),$(BASE_BUILD))/views/$(TOP).lef

$(BUILD)/abstract.pass: $(VIEWS_DIR)/$(TOP).lef $(BASE_LEF) scripts/compare_abstract.py
	python3 scripts/compare_abstract.py $(BASE_LEF) $(VIEWS_DIR)/$(TOP).lef > $(BUILD)/abstract.log 2>&1 \
	    || { cat $(BUILD)/abstract.log; exit 1; }
	cat $(BUILD)/abstract.log
	touch $@

compare-abstract: $(BUILD)/abstract.pass

# Show that the comparison fails on an abstract with one pin moved by 3 um
compare-abstract-fault: $(VIEWS_DIR)/$(TOP).lef $(BASE_LEF) scripts/compare_abstract.py
	sed '/^  PIN wear_valid$$/,/^  END wear_valid$$/s/RECT  3246.2 987.55 3247 987.85 ;/RECT  3246.2 990.55 3247 990.85 ;/' \
	    $(VIEWS_DIR)/$(TOP).lef > $(BUILD)/abstract-fault.lef
	! python3 scripts/compare_abstract.py $(BASE_LEF) $(BUILD)/abstract-fault.lef > $(BUILD)/abstract-fault.log 2>&1
	grep -A1 "^FAIL signal pins: .* 1 changed" $(BUILD)/abstract-fault.log | grep -x "    wear_valid"

# Hand-off views of this level read back against its sign-off
read-views-level: $(VIEWS) $(READ_FILES)
	status=0; \
	$(call read_views,$(VIEWS_DIR)/$(TOP),$(ROUTED_DEF),$(SIGNOFF_DIR),$(READ_DIR)/$(LEVEL)); \
	test $$status -eq 0

# Whole sign-off of the grade (make LEVEL=sylph_rpe_100), with its own checks and the read-back
signoff-grade: $(VIEWS) $(BUILD)/equivalence.pass $(BUILD)/check-routed.pass scan-shift bench-sim four-state \
    check-gate-idle sram-gate sram-gate-fault check-gate-known check-gate-known-fault spare-cells-routed spares-drc \
    $(BUILD)/pins.pass $(BUILD)/supply-join.pass $(BUILD)/abstract.pass compare-abstract-fault
	signoff run signoff/$(LEVEL).toml --out $(BUILD)/signoff_full $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory read-views-level power-breakdown power-breakdown-fault

# Whole sign-off of the compact derivative (make LEVEL=sylph_rpe_compact), with its own checks and the read-back
signoff-compact: $(VIEWS) $(BUILD)/equivalence-routed.pass $(BUILD)/check-routed.pass check-routed-fault scan-shift \
    scan-shift-fault bench-sim four-state check-gate-idle check-floorplan check-floorplan-fault check-floorplan-turn-fault \
    spare-cells-routed spare-cells-fault spares-drc $(BUILD)/pins.pass pins-fault $(BUILD)/supply-join.pass supply-join-fault
	signoff run signoff/$(LEVEL).toml --out $(BUILD)/signoff_full $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory read-views-level read-views-fault power-breakdown

# The base, the ECO, the grade and the metal revision against the build of an
# earlier release, for a release record: make compare-release RELEASE_BUILD=DIR
RELEASE := 8f59645

compare-release:
	test -d "$(RELEASE_BUILD)" || { echo "give RELEASE_BUILD, the build folder of release $(RELEASE)"; exit 1; }
	python3 scripts/compare_release.py $(RELEASE_BUILD) $(BUILD) --release $(RELEASE)

# Metal revision: early and whole sign-off
ifeq ($(LEVEL),$(METAL))

# Early sign-off of the constraints on the synthesized netlist, which CI does not place
# The netlist has no scan swap or stitching yet, so the scan-port exceptions
# match no path there, and the sign-off lists that item as open under a pending
# row. Only those may stand open: the log must name exactly the exceptions that
# the functional constraints set on scan ports, no more and no fewer.
SCAN_EXCEPTIONS := $(shell awk '/^set_(max_delay|false_path) .*(scan_in|scan_out)\*/ \
    { printf "%s%s at %s:%d", (n++ ? ", " : ""), $$1, FILENAME, FNR }' $(SDC)_func.sdc)
SCAN_EXCEPTION_COUNT := $(words $(filter set_%,$(SCAN_EXCEPTIONS)))
early_open_items = grep -q "^SIGNOFF PARTIAL" $(1) && test $$(grep -c "^OPEN  " $(1)) -eq 1 \
    && grep -qF "fail paths: $(SCAN_EXCEPTION_COUNT) of " $(1) \
    && grep -qF "match no path in any mode: $(SCAN_EXCEPTIONS) [open: " $(1)

$(BUILD)/early-synth.pass: $(SYNTH_NETLIST) $(MODE_SDC) signoff/$(METAL).toml signoff/pending $(DESIGN)
	rm -f $@
	@echo "Early sign-off on $(SYNTH_NETLIST)"
	signoff run signoff/$(LEVEL).toml --early $(SYNTH_NETLIST) > $(BUILD)/early-synth.log 2>&1 \
	    || { tail -30 $(BUILD)/early-synth.log; exit 1; }
	grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF)" $(BUILD)/early-synth.log
	$(call early_open_items,$(BUILD)/early-synth.log) || { echo "an item other than the scan-port exceptions is open"; exit 1; }
	touch $@

early-synth: $(BUILD)/early-synth.pass

# Show that the open item's check fails where one more exception matches no path
early-synth-fault: $(BUILD)/early-synth.pass
	sed 's/fail paths: $(SCAN_EXCEPTION_COUNT) of /fail paths: '$$(($(SCAN_EXCEPTION_COUNT) + 1))' of /; s/ \[open: /, set_false_path at $(subst /,\/,$(SDC))_func.sdc:70 [open: /' \
	    $(BUILD)/early-synth.log > $(BUILD)/early-synth-fault.log
	! { $(call early_open_items,$(BUILD)/early-synth-fault.log); }

# Whole sign-off of the metal revision, with its own checks and the read-back
signoff-meco: $(VIEWS) $(BUILD)/equivalence.pass $(BUILD)/check-routed.pass check-routed-fault scan-shift scan-shift-fault \
    bench-sim four-state check-gate-idle sram-gate sram-gate-fault check-gate-known check-gate-known-fault regs-bench \
    regs-bench-fault check-floorplan spare-cells-routed spares-drc $(BUILD)/pins.pass $(BUILD)/abstract.pass \
    compare-abstract-fault $(BUILD)/supply-join.pass supply-join-fault
	signoff run signoff/$(LEVEL).toml --out $(BUILD)/signoff_full $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory read-views-level power-breakdown

else
early-synth early-synth-fault signoff-meco:
	$(MAKE) --no-print-directory LEVEL=$(METAL) $@
endif

clean:
	rm -rf $(KIT_DIR) $(SYNTH_DIR) $(FLOW_DIR) $(STAMPS) $(BUILD)/equivalence $(VIEWS_DIR) $(ECO_DIR)
	rm -f $(addprefix $(BUILD)/,equivalence.pass early.pass early.log check-floorplan.pass check-floorplan.log \
	    check-floorplan-fault.log check-floorplan-chain-fault.log fault-chain-end.log picture.log routed.png routed-picture.log scan-shift.pass \
	    pins.pass pins-routed.csv pins-routed.diff) $(BUILD)/check-routed*
	rm -rf $(SCAN_DIR) $(READ_DIR)
	rm -f $(BUILD)/supply-join*
