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

# ---------------------------------------------------------------- sign-off and layout
# The configuration that judges the build, and the routed layout that the
# reports, views and sign-off read: the flow's own variant.
SIGNOFF_CONFIG := signoff/edrx.toml
LAYOUT_DIR     := $(RESULTS)
LAYOUT_TARGET  := final

.PHONY: all kit synth floorplan place early check-floorplan check-floorplan-bad picture power-sources clean

all: place

# ---------------------------------------------------------------- kit views
# The layout's copy holds every SRAM input to SRAM_PIN_SLEW (ns), derived in
# the plan's timing budgets; synthesis reads a copy without pin limits.
SRAM_PIN_SLEW := 0.07
SRAM_VIEWS    := $(BUILD)/kit/$(SRAM).lef $(BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib $(BUILD)/kit/synth/$(SRAM)_TT_1p8V_25C.lib

kit:
	@scripts/redo.sh $(STAMPS)/kit "$(SRAM_VIEWS)" \
	    "scripts/sram_views.tcl $(KIT_MACROS)/lib/$(SRAM)_TT_1p8V_25C.lib $(KIT_MACROS)/lef/$(SRAM).lef slew=$(SRAM_PIN_SLEW)" -- \
	    sh -c 'tclsh scripts/sram_views.tcl $(KIT_MACROS)/lib/$(SRAM)_TT_1p8V_25C.lib \
	        $(KIT_MACROS)/lef/$(SRAM).lef $(BUILD)/kit $(SRAM_PIN_SLEW) && \
	        tclsh scripts/sram_views.tcl $(KIT_MACROS)/lib/$(SRAM)_TT_1p8V_25C.lib \
	        $(KIT_MACROS)/lef/$(SRAM).lef $(BUILD)/kit/synth none'

# ---------------------------------------------------------------- synthesis
SYNTH_LIBS := $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(BUILD)/kit/synth/$(SRAM)_TT_1p8V_25C.lib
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
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Floorplan, padding and scan targets on the placed layout. A miss that
# tb/pending lists is printed as pending.
check-floorplan: place
	CHECK_DEF=$(PLACED_DEF) CHECK_CONFIG=flow/config.mk CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(BUILD)/kit/$(SRAM).lef" \
	    CHECK_PENDING=tb/pending $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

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
include flow/views.mk

# ---------------------------------------------------------------- pins
# The outline, pins and pin order of release 1.2, held by a pin table made
# from its abstract. pin-table writes the table again, for the record only.
PIN_TABLE := tests/cases/pins_release_1_2.csv
PIN_WORK  := $(BUILD)/pin_check

.PHONY: pin-check pin-check-bad pin-table

pin-check: views-lef
	python3 scripts/pin_check.py $(PIN_TABLE) $(VIEWS)/edrx.lef --def $(VIEWS_DEF)

# The committed abstract must pass and its copy with rx_data[3] one met3
# pitch higher must fail on that pin alone; this target passes only if both do.
pin-check-bad:
	@mkdir -p $(PIN_WORK)
	@python3 scripts/pin_check.py $(PIN_TABLE) views/edrx.lef > $(PIN_WORK)/committed.txt || { \
	    cat $(PIN_WORK)/committed.txt; echo "pin-check-bad: views/edrx.lef does not pass, so the bad copy proves nothing"; exit 1; }
	@python3 tests/cases/pin_check_bad.py views/edrx.lef $(PIN_WORK)/moved_pin.lef --pin 'rx_data[3]' --dy 0.68
	@python3 scripts/pin_check.py $(PIN_TABLE) $(PIN_WORK)/moved_pin.lef > $(PIN_WORK)/moved_pin.txt; \
	status=$$?; verdict=$$(tail -1 $(PIN_WORK)/moved_pin.txt); \
	case "$$status $$verdict" in \
	    "1 pin_check: FAIL"*": 1 pin differs (rx_data[3])") \
	        echo "pin-check-bad: $$verdict"; echo "pin-check-bad: the check failed the moved pin, as it must" ;; \
	    *) cat $(PIN_WORK)/moved_pin.txt; echo "pin-check-bad: the moved pin did not fail the check alone (exit status $$status)"; exit 1 ;; \
	esac

pin-table:
	python3 scripts/pin_table.py 801f83f:views/edrx.lef -o $(PIN_TABLE)

# ---------------------------------------------------------------- SRAM input slew
# Routed slew at every SRAM input pin, read on the hand-off netlist and
# parasitics, against the bounds derived in the plan's timing budgets.
SRAM_SLEW_LIB := $(KIT_MACROS)/lib/$(SRAM)_TT_1p8V_25C.lib
sram_slew      = SLEW_NETLIST=$(VIEWS)/edrx.v SLEW_SPEF=$(VIEWS)/edrx_$(2).spef \
                 SLEW_LIBS="$(KIT_CELLS)/lib/sky130_fd_sc_hd__$(1).lib $(SRAM_SLEW_LIB)" \
                 SLEW_CORNER=$(1) SLEW_BOUND=$(3) $(PIN) sta -no_init -no_splash -exit scripts/sram_slew.tcl

sram-slew: views-netlist views-spef-ss_100C_1v60 views-spef-ff_n40C_1v95
	@$(call sram_slew,ss_100C_1v60,max,0.070)
	@$(call sram_slew,ff_n40C_1v95,min,0.040)

# A weak driver on one address pin must fail the check; this target passes
# only if it does.
sram-slew-bad: views-netlist views-spef-ss_100C_1v60
	@if SLEW_EXTRA=tests/cases/sram_slew_bad.tcl $(call sram_slew,ss_100C_1v60,max,0.070); then \
	    echo "sram-slew-bad: the check passed a weak SRAM pin driver"; exit 1; \
	else \
	    echo "sram-slew-bad: the check failed the weak SRAM pin driver, as it must"; \
	fi

.PHONY: sram-slew sram-slew-bad

# ---------------------------------------------------------------- model and bench
# The frame generator's check and the committed vectors, regenerated and
# compared byte for byte.
model-check:
	python3 model/check_frame_gen.py
	python3 model/gen_cases.py --check

# Lock, design, bench and coverage checks of the sign-off, and the mutants.
SIGNOFF_JOBS ?= 8

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mutants

# Equivalence proofs of the surviving mutants on their smallest units, and
# changed copies that must differ. A proof without an answer fails.
mutant-proof:
	tools/mutant_proof.sh

mutant-proof-bad:
	tools/mutant_proof.sh --bad 24 25 27

# ---------------------------------------------------------------- gate-level checks
# SIM_NETLIST is a DEF of the layout or a Verilog netlist, with or without
# supplies. A hand-off netlist in VIEWS is written first.
OWNCHECKS   ?= $(BUILD)/ownchecks
SIM_ENV     := SIMULATE="$(GATE_SIM)" OPENROAD=$(OPENROAD) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
               SCAN_PENDING=$(CURDIR)/tb/pending \
               LEFS="$(TECH_LEF) $(CELL_LEF) $(BUILD)/kit/$(SRAM).lef"
SIM_NETLIST ?= $(PLACED_DEF)
in_views     = $(filter $(VIEWS)/% $(abspath $(VIEWS))/%,$(1))
SIM_SOURCE  := $(if $(call in_views,$(SIM_NETLIST)),views-netlist,place)

scan-sim: $(SIM_SOURCE)
	$(SIM_ENV) $(PIN) scripts/scan_shift_sim.sh $(SIM_NETLIST) $(OWNCHECKS)/scan

scan-sim-bad: $(SIM_SOURCE)
	$(SIM_ENV) $(PIN) scripts/scan_shift_sim.sh --bad $(SIM_NETLIST) $(OWNCHECKS)/scan_bad

reset-sim: synth $(SIM_SOURCE)
	$(SIM_ENV) $(PIN) scripts/reset_sim.sh $(BUILD)/synth/edrx.v $(OWNCHECKS)/reset_synth
	$(SIM_ENV) $(PIN) scripts/reset_sim.sh $(SIM_NETLIST) $(OWNCHECKS)/reset_layout

reset-sim-bad: synth $(SIM_SOURCE)
	$(SIM_ENV) $(PIN) scripts/reset_sim.sh --bad $(BUILD)/synth/edrx.v $(OWNCHECKS)/reset_synth_bad
	$(SIM_ENV) $(PIN) scripts/reset_sim.sh --bad $(SIM_NETLIST) $(OWNCHECKS)/reset_layout_bad

# ---------------------------------------------------------------- clock-gate check
# The bench with its clock-gate monitor, every run, on the RTL or on the
# netlist in GATE_NETLIST. The bad target forces the group B gate open and
# passes only if the monitor fails every run.
GATE_NETLIST ?=
GATE_RUNS    := $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')
GATE_FOLDER   = gate_check$(if $(GATE_NETLIST),_netlist)
GATE_TB      := tb
GATE_CLONES  ?= $(OWNCHECKS)/gate_clones

# Netlist $(1) with the listing of its clones in folder $(2)
gate_netlist_files = +define+EDRX_GATE_CHECK +define+EDRX_GATE_NETLIST +define+FUNCTIONAL +define+UNIT_DELAY= \
                     +incdir+$(2) +incdir+$(GATE_TB) \
                     -v $(KIT_CELLS)/verilog/primitives.v -v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v \
                     $(GATE_TB)/models/$(SRAM).sv $(1) $(GATE_TB)/edrx_tb.sv

ifeq ($(GATE_NETLIST),)
GATE_FILES = +define+EDRX_GATE_CHECK +incdir+$(GATE_TB) $(GATE_TB)/models/sky130_fd_sc_hd__sdlclkp_4.sv \
             $(GATE_TB)/models/$(SRAM).sv $(RTL) $(GATE_TB)/edrx_tb.sv
else
GATE_FILES = $(call gate_netlist_files,$(GATE_NETLIST),$(GATE_CLONES))
endif

# The netlist's gate clones and matched cells, listed for the monitor
gate_clones = $(if $(GATE_NETLIST),mkdir -p $(GATE_CLONES) && \
	      python3 scripts/gate_clones.py --monitor $(GATE_TB)/edrx_gate_check.svh \
	          $(GATE_NETLIST) $(GATE_CLONES)/edrx_gate_clones.svh,true)

gate_runs = for run in $(GATE_RUNS); do \
	    log=$(OWNCHECKS)/$(1)/$${run//[+=,]/}.log; \
	    start=$$(date +%s); \
	    $(PIN) $(GATE_SIM) $(GATE_FILES) $${run//,/ } $(2) > $$log 2>&1; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	        echo "$(1): $$run passes ($$seconds s)"; \
	    else \
	        echo "$(1): $$run fails, $$(grep -m1 '^BENCH FAIL' $$log || echo 'no verdict') ($$seconds s)"; \
	    fi; \
	done

gate-check:
	@mkdir -p $(OWNCHECKS)/$(GATE_FOLDER)
	@$(gate_clones)
	@$(call gate_runs,$(GATE_FOLDER),) | tee $(OWNCHECKS)/$(GATE_FOLDER).txt; \
	    ! grep -q ' fails' $(OWNCHECKS)/$(GATE_FOLDER).txt

# The same runs on the hand-off netlist
gate-check-netlist: views-netlist
	$(MAKE) gate-check GATE_NETLIST=$(VIEWS)/edrx.v

gate-check-bad:
	@mkdir -p $(OWNCHECKS)/gate_check_bad
	@$(gate_clones)
	@$(call gate_runs,gate_check_bad,+gate_fault) | tee $(OWNCHECKS)/gate_check_bad.txt; \
	    if [ $$(grep -c 'BENCH FAIL: clock gate u_search.g_group\[1\]' $(OWNCHECKS)/gate_check_bad.txt) -eq $(words $(GATE_RUNS)) ]; then \
	        echo "gate-check-bad: the monitor failed every run with the group B gate forced open, as it must"; \
	    else \
	        echo "gate-check-bad: some run passed or failed for another reason"; exit 1; \
	    fi

# The configuration case with the configuration copy's gate forced open must
# fail on the bench's own checks, not on the monitor.
gate-check-config-bad:
	@mkdir -p $(OWNCHECKS)/gate_check_bad
	@$(gate_clones)
	@log=$(OWNCHECKS)/gate_check_bad/config_gate_fault.log; \
	$(PIN) $(GATE_SIM) $(GATE_FILES) +test=config +config_gate_fault > $$log 2>&1; \
	if grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH FAIL: clock gate' $$log; then \
	    echo "gate-check-config-bad: $$(grep -m1 '^BENCH FAIL' $$log)"; \
	    echo "gate-check-config-bad: the config run failed with the configuration gate forced open, as it must"; \
	else \
	    echo "gate-check-config-bad: the config run did not fail on its own checks, see $$log"; exit 1; \
	fi

# Copies of CLONE_SOURCE with two clones of the lane 0 gate and a matched
# cell. The listing must stop on a clone with another enable net, on a
# clone without its original and on a matched cell whose GATE is tied low.
# The monitor must fail a run on a clone whose clock pin is tied low and on
# a matched cell clocked from a gate. This target passes only if the good
# copy is listed and every bad copy fails for its own reason.
CLONE_SOURCE ?= $(VIEWS)/edrx.v
CLONE_WORK   := $(OWNCHECKS)/gate_clones_bad
CLONE_LANE   := u_search.g_hyp\[0\].u_lane.u_clk_gate
clone_listing = mkdir -p $(CLONE_WORK)/$(1) && python3 scripts/gate_clones.py --monitor $(GATE_TB)/edrx_gate_check.svh \
	        $(CLONE_WORK)/$(1).v $(CLONE_WORK)/$(1)/edrx_gate_clones.svh > $(CLONE_WORK)/$(1).txt 2>&1
clone_stops   = if $(call clone_listing,$(1)); then \
	            echo "gate-check-clones-bad: $(1) was listed"; exit 1; \
	        elif grep -q '^gate_clones: $(2)' $(CLONE_WORK)/$(1).txt; then \
	            echo "gate-check-clones-bad: $(1): $$(grep -m1 '^gate_clones: $(2)' $(CLONE_WORK)/$(1).txt)"; \
	        else \
	            cat $(CLONE_WORK)/$(1).txt; echo "gate-check-clones-bad: $(1) stopped for another reason"; exit 1; \
	        fi
clone_fails   = $(call clone_listing,$(1)) || { cat $(CLONE_WORK)/$(1).txt; \
	            echo "gate-check-clones-bad: $(1) was not listed"; exit 1; }; \
	        log=$(CLONE_WORK)/$(1).log; run=$(firstword $(GATE_RUNS)); \
	        $(PIN) $(GATE_SIM) $(call gate_netlist_files,$(CLONE_WORK)/$(1).v,$(CLONE_WORK)/$(1)) $${run//,/ } > $$log 2>&1; \
	        if grep -q '^BENCH FAIL: $(2)' $$log; then \
	            echo "gate-check-clones-bad: $(1): $$(grep -m1 '^BENCH FAIL' $$log)"; \
	        else \
	            echo "gate-check-clones-bad: the run of $(1) did not fail on it, see $$log"; exit 1; \
	        fi

gate-check-clones-bad: $(if $(call in_views,$(CLONE_SOURCE)),views-netlist)
	@mkdir -p $(CLONE_WORK)
	@python3 tests/cases/gate_clone_netlist.py $(CLONE_SOURCE) $(CLONE_WORK)
	@$(call clone_listing,clones_good) || { cat $(CLONE_WORK)/clones_good.txt; \
	    echo "gate-check-clones-bad: the good copy was not listed, so the bad copies prove nothing"; exit 1; }
	@grep -q '^gate_clones: 49 gates, 2 clones, 1 matched cell,' $(CLONE_WORK)/clones_good.txt || { \
	    cat $(CLONE_WORK)/clones_good.txt; echo "gate-check-clones-bad: the good copy's counts are wrong"; exit 1; }
	@$(call clone_stops,clone_other_enable,clone $(CLONE_LANE).u_cell_r005: GATE on net)
	@$(call clone_stops,clone_orphan,clone u_search.g_hyp\[5\].u_lane.u_clk_gate.u_cell_r005: its original)
	@$(call clone_stops,matched_untied,matched cell clk_match_r012: GATE is tied low)
	@$(call clone_fails,clone_unclocked,clock gate $(CLONE_LANE) copy r003 was never seen closed)
	@$(call clone_fails,matched_gated,matched cell clk_match_r012: no clock pulse)
	@echo "gate-check-clones-bad: every bad copy failed for its own reason, as it must"

.PHONY: gate-check gate-check-netlist gate-check-bad gate-check-config-bad gate-check-clones-bad

# ---------------------------------------------------------------- bench at NUM_HYP = 7
# The switch7 case on the RTL sized for seven hypotheses, whose profiles
# become active one cycle later than at the build's four. The sign-off's
# bench keeps the build's sizing, so this run is made here with a copy of
# the package that differs in NUM_HYP alone.
HYP7_DIR   := $(BUILD)/hyp7
HYP7_PKG   := $(HYP7_DIR)/edrx_pkg.sv
HYP7_FILES := $(GATE_TB)/models/sky130_fd_sc_hd__sdlclkp_4.sv $(GATE_TB)/models/$(SRAM).sv \
              $(patsubst rtl/edrx_pkg.sv,$(HYP7_PKG),$(RTL)) $(GATE_TB)/edrx_tb.sv

bench-hyp7:
	@mkdir -p $(HYP7_DIR)
	@sed -E 's/^( *localparam int NUM_HYP *= *)[0-9]+;/\17;/' rtl/edrx_pkg.sv > $(HYP7_PKG)
	@grep -Eq '^ *localparam int NUM_HYP *= *7;' $(HYP7_PKG) || { \
	    echo "bench-hyp7: NUM_HYP was not found in rtl/edrx_pkg.sv"; exit 1; }
	@log=$(HYP7_DIR)/switch7.log; start=$$(date +%s); \
	$(PIN) $(GATE_SIM) $(HYP7_FILES) +test=switch7 > $$log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "bench-hyp7: +test=switch7 passes ($$seconds s)"; \
	else \
	    echo "bench-hyp7: +test=switch7 fails, $$(grep -m1 '^BENCH FAIL' $$log || echo 'no verdict') ($$seconds s), see $$log"; \
	    exit 1; \
	fi

.PHONY: bench-hyp7

# ---------------------------------------------------------------- supply netlist
# The hand-off netlist with supplies through the proof and both runs
supply-checks: views-netlist
	$(MAKE) equiv NETLIST=$(VIEWS)/edrx_pwr.v
	$(MAKE) scan-sim reset-sim SIM_NETLIST=$(VIEWS)/edrx_pwr.v OWNCHECKS=$(BUILD)/ownchecks/supplies

.PHONY: supply-checks

# ---------------------------------------------------------------- equivalence
# The last netlist of the layout flow against the RTL. NETLIST may name
# another netlist, DEF or layout database of the block.
NETLIST      ?=
EQUIV_FROM   := $(or $(NETLIST),$(PLACED_DEF))
EQUIV_NAME   := $(notdir $(patsubst %/,%,$(dir $(EQUIV_FROM))))_$(basename $(notdir $(EQUIV_FROM)))
EQUIV_WORK   ?= $(BUILD)/equiv/$(EQUIV_NAME)
EQUIV_SOURCE := $(if $(NETLIST),$(if $(call in_views,$(NETLIST)),views-netlist),place)

equiv: $(EQUIV_SOURCE)
	@scripts/redo.sh $(STAMPS)/equiv_$(EQUIV_NAME) "$(EQUIV_WORK)/report.json" \
	    "$(EQUIV_FROM) $(RTL) $(EQUIVALENCE_FILES)" -- \
	    env EQUIV_DESIGN=design.json $(PIN) $(EQUIVALENCE) $(EQUIV_FROM) $(EQUIV_WORK)

# A copy of the netlist with one gate changed must fail the proof.
equiv-bad: $(EQUIV_SOURCE)
	env EQUIV_DESIGN=design.json $(PIN) $(EQUIVALENCE) --bad $(EQUIV_FROM) $(EQUIV_WORK)_bad

# A free spare whose output another cell reads, and a spare with inputs on
# its tie net and on a signal net, must each stop the proof's netlist copy.
equiv-spares-bad:
	@mkdir -p $(BUILD)/equiv
	@if tclsh tools/equivalence_spares.tcl tests/cases/equiv_spares_bad.v $(BUILD)/equiv/spares_bad.v > /dev/null 2>&1; then \
	    echo "equiv-spares-bad: a spare that drives a cell was left out"; exit 1; \
	else \
	    echo "equiv-spares-bad: the copy stopped on a spare that drives a cell, as it must"; \
	fi
	@if tclsh tools/equivalence_spares.tcl tests/cases/equiv_spares_half.v $(BUILD)/equiv/spares_half.v > /dev/null 2>&1; then \
	    echo "equiv-spares-bad: a spare joined to its tie net and a signal net was passed"; exit 1; \
	else \
	    echo "equiv-spares-bad: the copy stopped on a spare joined to its tie net and a signal net, as it must"; \
	fi

.PHONY: equiv equiv-bad equiv-spares-bad

# ---------------------------------------------------------------- continuous integration
# The README's test command. Each step stops the run on a failure.
ci: model-check check-floorplan-bad layout-rules-bad equiv-spares-bad pin-check-bad bench gate-check bench-hyp7 \
    gate-check-bad gate-check-config-bad mutants place early check-floorplan spare-report-placed spare-report-bad \
    final layout-rules spare-report pin-check route-signoff
	$(MAKE) equiv NETLIST=$(VIEWS)/edrx.v
	$(MAKE) scan-sim reset-sim SIM_NETLIST=$(VIEWS)/edrx.v
	@echo "ci: all steps passed"

# Routing and timing of the routed layout by the sign-off. A router
# violation, an open net or a negative slack fails unless tb/pending
# lists it.
route-signoff: $(LAYOUT_TARGET)
	signoff run $(SIGNOFF_CONFIG) --only routing,slack -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/route

# ---------------------------------------------------------------- sign-off
# The hand-off views first, which sign-off compares with the committed
# ones and whose GDS it judges, then the whole sign-off on the routed
# layout and the project's own checks on the hand-off netlists. Every own
# check runs whatever the verdict and the others' results, and the target
# fails if sign-off or any of them does.
OWN_CHECKS := check-floorplan layout-rules clock-report spare-report-placed spare-report pin-check sram-slew equiv \
              scan-sim reset-sim gate-check gate-check-netlist bench-hyp7 supply-checks

# The sign-off run keeps its exit status in a file and stays off the lines
# that call make, because make -n runs every line that names $(MAKE).
signoff: $(LAYOUT_TARGET)
	@mkdir -p $(BUILD)/signoff && rm -f $(BUILD)/signoff/edrx.status $(BUILD)/signoff/own.failed
	$(MAKE) views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/edrx 2>&1 | tee $(BUILD)/signoff/edrx.log; \
	    echo $${PIPESTATUS[0]} > $(BUILD)/signoff/edrx.status
	$(MAKE) -k $(OWN_CHECKS) NETLIST=$(VIEWS)/edrx.v SIM_NETLIST=$(VIEWS)/edrx.v || touch $(BUILD)/signoff/own.failed
	@tail -1 $(BUILD)/signoff/edrx.log; \
	    if [ -f $(BUILD)/signoff/own.failed ]; then echo "signoff: an own check failed, see above"; exit 1; fi; \
	    exit $$(cat $(BUILD)/signoff/edrx.status)

# ---------------------------------------------------------------- power breakdown
# Power of the last whole sign-off run by unit, clock domain and kind, and
# the registers clocked while they hold, from its power check
power-breakdown:
	python3 scripts/power_breakdown.py $(BUILD)/signoff/edrx $(LAYOUT_DIR)/6_final.v --out $(BUILD)/power_breakdown.rst

.PHONY: power-breakdown model-check bench mutants mutant-proof mutant-proof-bad scan-sim scan-sim-bad reset-sim reset-sim-bad ci route-signoff signoff

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/kit $(STAMPS)
