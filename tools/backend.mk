# Back-end tool commands for the top-level Makefile

FAST_LIB := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEWS_DIR := $(BUILD)/views
export FAST_LIB TYPICAL_LIB
export VIEWS_OUT := $(VIEWS_DIR)

# First routing pass without the router's own antenna cure
export ROUTE_OPTIONS := -skip_antennas

# Timing view of one corner, in a session with only that corner loaded
define write_timing_view
	VIEW_CORNER=$(1) VIEW_SDC=$(2) laypnr -exit flow/views.tcl > $(VIEWS_DIR)/$(TOP)_$(1).log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/$(TOP)_$(1).log; exit 1; }
endef

# GDS from the final DEF, with the kit's layouts of the cells and the SRAM
define merge_gds
	python3 flow/merge_gds.py lyt=$(PLATFORM_DIR)/sky130hd.lyt def=$(1) \
	    lef=$(TECH_LEF),$(CELL_LEF),$(abspath $(SRAM_LEF)) \
	    gds=$(KIT_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds,$(KIT_REF)/sky130_sram_macros/gds/$(SRAM).gds \
	    out=$(2) > $(basename $(2))_gds.log 2>&1 || { tail -20 $(basename $(2))_gds.log; exit 1; }
	tail -2 $(basename $(2))_gds.log
endef

# Clock trees, hold padding and ECO load of a routed DEF in one mode at one corner
define check_routed
	CHECK_CORNER=$(2) CHECK_SDC=constraints/$(TOP)_$(1).sdc LAYOUT_DEF=$(3) LAYOUT_SPEF=$(VIEWS_DIR)/$(TOP)_CORNER.spef \
	    laypnr -exit flow/check_routed.tcl > $(4) 2>&1
endef
