# Back-end tool commands for the top-level Makefile

FAST_LIB := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEWS_DIR := $(BUILD)/views
export FAST_LIB TYPICAL_LIB
export VIEWS_OUT := $(VIEWS_DIR)

# First routing pass without the router's own antenna cure
export ROUTE_OPTIONS := -skip_antennas

# Timing view $(4)_$(1).lib of layout $(3) at corner $(1), in a session with only
# that corner loaded, with constraints $(2) and the parasitics beside the view
define write_timing_view
	VIEW_CORNER=$(1) VIEW_SDC=$(2) VIEW_LAYOUT=$(3) VIEW_NAME=$(notdir $(4)) VIEWS_OUT=$(dir $(4)) \
	    laypnr -exit flow/views.tcl > $(4)_$(1).log 2>&1 || { tail -20 $(4)_$(1).log; exit 1; }
endef

# GDS from the final DEF, with the kit's layouts of the cells and the SRAM
define merge_gds
	python3 flow/merge_gds.py lyt=$(PLATFORM_DIR)/sky130hd.lyt def=$(1) \
	    lef=$(TECH_LEF),$(CELL_LEF),$(abspath $(SRAM_LEF)) \
	    gds=$(KIT_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds,$(KIT_REF)/sky130_sram_macros/gds/$(SRAM).gds \
	    out=$(2) > $(basename $(2))_gds.log 2>&1 || { tail -20 $(basename $(2))_gds.log; exit 1; }
	tail -2 $(basename $(2))_gds.log
endef

# Clock trees, hold padding and ECO load of routed DEF $(3) with constraints $(1)
# at corner $(2), parasitics $(5) (CORNER in the name), into log $(4)
define check_routed
	CHECK_CORNER=$(2) CHECK_SDC=$(1) LAYOUT_DEF=$(3) LAYOUT_SPEF=$(5) laypnr -exit flow/check_routed.tcl > $(4) 2>&1
endef

# Timing ECO on the routed base, into $(ECO_DIR)
define run_eco
	FLOW_SDC="$(ECO_FLOW_SDC)" ECO_OUT=$(ECO_DIR) laypnr -exit eco/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
endef

# Figures around the ECO's cells on layout $(1) with parasitics $(2) at corner $(3), into $(4)
define eco_figures
	FLOW_SDC="$(ECO_FLOW_SDC)" ECO_TOUCHED=$(ECO_DIR)/touched.txt FIGURE_LAYOUT=$(1) FIGURE_SPEF=$(2) \
	    FIGURE_CORNER=$(3) FIGURE_OUT=$(4) laypnr -exit eco/figures.tcl > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef

# Worst path of each interface group of layout $(2) at corner $(1), with parasitics
# $(3) (CORNER in the name, "placement", or empty for the global routes' estimate),
# into report $(4) and the worst paths of failing groups into $(4:.rpt=.paths),
# with the level's functional constraints or $(5)
define report_groups
	GROUP_CORNER=$(1) GROUP_SDC=$(if $(5),$(5),$(SDC)_func.sdc) LAYOUT=$(2) LAYOUT_SPEF=$(3) GROUP_REPORT=$(4) \
	    GROUP_PATHS=$(basename $(4)).paths \
	    laypnr -exit flow/report_groups.tcl > $(basename $(4)).log 2>&1 || { tail -20 $(basename $(4)).log; exit 1; }
	cat $(4)
endef

# One spare group in a small block, into folder $(1), with the tie cell
# between two abutting cells if $(2) is 1
define place_spare_group
	mkdir -p $(1)
	FLOW_OUT=$(1) SPARE_FAULT=$(2) laypnr -exit tests/spares/one_group.tcl > $(1).log 2>&1 \
	    || { tail -20 $(1).log; exit 1; }
endef

# Power estimate of placed layout $(1) on the workload activity file $(2), into log $(3)
define power_placed
	LAYOUT=$(1) POWER_SDC=$(SDC)_func.sdc POWER_ACTIVITY=$(2) laypnr -exit flow/power_placed.tcl > $(3) 2>&1 \
	    || { tail -20 $(3); exit 1; }
endef
