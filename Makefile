# ============================================================================
# Makefile : edrx block build
# ============================================================================

# Steps rerun when the content of their inputs changes, never by file dates
# (scripts/redo.sh), so a fresh checkout with an old build folder rebuilds
# only what changed.

include tools/flow.mk

SHELL      := /bin/bash
PDK_ROOT   ?= /opt/pdk
FLOW_HOME  ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
THREADS    ?= 8
CPUS       ?= 0-7
PIN        := taskset -c $(CPUS)
OPENROAD   ?= openroad

KIT_CELLS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_MACROS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM       := sky130_sram_1kbyte_1rw1r_32x256_8
TECH_LEF   := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF   := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

BUILD      := build
STAMPS     := $(BUILD)/stamps
RESULTS    := $(BUILD)/flow/results/sky130hd/edrx/base
REPORTS    := $(BUILD)/flow/reports/sky130hd/edrx/base
PLACED_DEF := $(RESULTS)/3_place.def

RTL        ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all kit synth floorplan place early check-floorplan check-floorplan-bad picture power-sources clean

all: place

# ---------------------------------------------------------------- kit views
SRAM_VIEWS := $(BUILD)/kit/$(SRAM).lef $(BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib

kit:
	@scripts/redo.sh $(STAMPS)/kit "$(SRAM_VIEWS)" \
	    "scripts/sram_views.tcl $(KIT_MACROS)/lib/$(SRAM)_TT_1p8V_25C.lib $(KIT_MACROS)/lef/$(SRAM).lef" -- \
	    tclsh scripts/sram_views.tcl $(KIT_MACROS)/lib/$(SRAM)_TT_1p8V_25C.lib \
	        $(KIT_MACROS)/lef/$(SRAM).lef $(BUILD)/kit

# ---------------------------------------------------------------- synthesis
SYNTH_LIBS := $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib
SYNTH_LEFS := $(TECH_LEF) $(CELL_LEF) $(BUILD)/kit/$(SRAM).lef

synth: kit
	@scripts/redo.sh $(STAMPS)/synth "$(BUILD)/synth/edrx.v" \
	    "$(RTL) constraints/edrx_func.sdc tools/synth.tcl tools/flow.mk $(STAMPS)/kit effort=$(SYNTHESIS_EFFORT)" -- \
	    $(PIN) $(SYNTHESIS) -top edrx $(foreach lib,$(SYNTH_LIBS),-lib $(lib)) \
	        $(foreach lef,$(SYNTH_LEFS),-lef $(lef)) -sdc constraints/edrx_func.sdc \
	        -sdc_dir /opt/signoff -out $(BUILD)/synth -threads $(THREADS) \
	        -effort $(SYNTHESIS_EFFORT) -- $(RTL)

# ---------------------------------------------------------------- layout
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/flow \
        OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS)

floorplan: synth
	@scripts/redo.sh $(STAMPS)/floorplan "$(RESULTS)/2_floorplan.odb" \
	    "$(STAMPS)/synth flow constraints tools/flow.mk" -- \
	    $(PIN) $(ORFS) do-yosys do-1_synth do-floorplan

place: floorplan
	@scripts/redo.sh $(STAMPS)/place "$(RESULTS)/3_place.odb $(PLACED_DEF)" \
	    "$(STAMPS)/floorplan flow constraints tools/flow.mk" -- \
	    $(PIN) $(ORFS) do-place

# ---------------------------------------------------------------- checks
early: place
	signoff run signoff/edrx.toml --early $(PLACED_DEF)

check-floorplan: place
	CHECK_DEF=$(PLACED_DEF) CHECK_CONFIG=flow/config.mk CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(BUILD)/kit/$(SRAM).lef" \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The bad floorplan must fail the check; this target passes only if it does.
check-floorplan-bad: kit
	@if CHECK_DEF=tests/cases/floorplan_bad.def CHECK_CONFIG=tests/cases/floorplan_bad.mk \
	    CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(BUILD)/kit/$(SRAM).lef" \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl; then \
	    echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else \
	    echo "check-floorplan-bad: the check failed the bad floorplan, as it must"; \
	fi

picture: place
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=runs/edrx_placed.png \
	    PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(BUILD)/kit/$(SRAM).lef" \
	    $(PICTURE_EXE) -no_init -exit scripts/picture.tcl

power-sources: place
	@SOURCES_DEF=$(PLACED_DEF) SOURCES_LEFS="$(TECH_LEF) $(CELL_LEF) $(BUILD)/kit/$(SRAM).lef" \
	    $(OPENROAD) -no_init -exit scripts/power_sources.tcl 2>/dev/null | sed -n '/^\[power\]/,$$p'

# ---------------------------------------------------------------- clock tree to GDS
include flow/route.mk

FINAL_DEF := $(ROUTE_RESULTS)/6_final.def

# Routing and timing of the routed layout by the sign-off, for CI. A router
# violation, an open net or a negative slack fails unless signoff/pending
# lists it.
route-signoff: final
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/edrx.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/edrx 2>&1 | tee $(BUILD)/signoff/edrx.log; \
	    status=$${PIPESTATUS[0]}; \
	    $(MAKE) check-floorplan layout-rules clock-report && \
	    $(MAKE) equiv NETLIST=$(FINAL_DEF) && \
	    $(MAKE) scan-sim reset-sim SIM_NETLIST=$(FINAL_DEF) && \
	    tail -1 $(BUILD)/signoff/edrx.log && exit $$status

.PHONY: model-check bench mutants scan-sim scan-sim-bad reset-sim reset-sim-bad ci signoff

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/kit $(STAMPS)
