# ============================================================================
# eco.mk : release 1.2, SEARCH_STATS by a functional ECO on release 1.1
# ============================================================================
#
#   make eco-start     release 1.1's routed layout, rebuilt and shown equal
#                      to the released one (eco/start.md5)
#   make eco-src       a copy of rtl/, tb/ and model/ with eco/rtl.patch and
#                      eco/bench.patch applied, and its vectors
#   make eco-synth     synthesis of the patched RTL
#   make eco-patch     the functional patch between the start's netlist and
#                      the patched RTL's synthesis
#   make eco-layout    the ECO round on the start (variant eco_1_2), its
#                      final report and GDS
#   make spare-report  the spare clusters of the ECO layout
#   make eco-map       runs/edrx_eco_map.png: spares red, the round's other
#                      new cells blue
#
# Included by the Makefile after route.mk. The start's RTL and scripts are
# never edited for the ECO: its own RTL and test changes are the patches.

ECO_VARIANT   := eco_1_2
ECO_WORK      := $(BUILD)/eco
ECO_SRC       := $(ECO_WORK)/src
ECO_SYNTH     := $(ECO_WORK)/synth
ECO_DESIGN    := eco/design.json
ECO_RTL        = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_LAYOUT    := $(ROUTE_WORK)/results/sky130hd/edrx/$(ECO_VARIANT)
ECO_LOGS      := $(ROUTE_WORK)/reports/sky130hd/edrx/$(ECO_VARIANT)
ECO_PATCH_TCL := $(ECO_WORK)/patch.tcl
ECO_SCRIPTS   := eco/round.tcl eco/netlist.tcl eco/place.tcl eco/scan.tcl eco/fill.tcl eco/spares.tcl \
                 scripts/clock_report.tcl flow/rules.tcl tools/trunk_routing.tcl tools/eco_routing.tcl

.PHONY: eco-start eco-src eco-synth eco-patch eco-layout eco-map spare-report spare-report-bad

# ---------------------------------------------------------------- start
eco-start: final
	@want=$$(cut -d' ' -f1 eco/start.md5); have=$$(md5sum < $(ROUTE_RESULTS)/6_final.def | cut -d' ' -f1); \
	if [ "$$want" = "$$have" ]; then \
	    echo "eco-start: the rebuilt release 1.1 layout equals the released one (6_final.def $$have)"; \
	else \
	    echo "eco-start: the rebuilt release 1.1 layout differs from the released one ($$have, released $$want)"; \
	    exit 1; \
	fi

# ---------------------------------------------------------------- patched copy
eco-src:
	@scripts/redo.sh $(STAMPS)/eco-src "$(ECO_SRC)/rtl/edrx.sv $(ECO_SRC)/tests/cases/smoke.cmd" \
	    "rtl tb model eco/rtl.patch eco/bench.patch" -- \
	    sh -c 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests/cases && cp -r rtl tb model $(ECO_SRC)/ && \
	        cd $(ECO_SRC) && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch && \
	        patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/eco/bench.patch && \
	        python3 model/gen_cases.py --out tests/cases'

# ---------------------------------------------------------------- synthesis
eco-synth: eco-src kit
	@scripts/redo.sh $(STAMPS)/eco-synth "$(ECO_SYNTH)/edrx.v" \
	    "$(ECO_RTL) constraints/edrx_func.sdc tools/synth.tcl tools/flow.mk $(STAMPS)/kit effort=$(SYNTHESIS_EFFORT)" -- \
	    $(PIN) $(SYNTHESIS) -top edrx $(foreach lib,$(SYNTH_LIBS),-lib $(lib)) \
	        $(foreach lef,$(SYNTH_LEFS),-lef $(lef)) -sdc constraints/edrx_func.sdc \
	        -sdc_dir /opt/signoff -out $(ECO_SYNTH) -threads $(THREADS) \
	        -effort $(SYNTHESIS_EFFORT) -- $(ECO_RTL)

# ---------------------------------------------------------------- patch
eco-patch: eco-synth eco-start
	@scripts/redo.sh $(STAMPS)/eco-patch "$(ECO_PATCH_TCL)" \
	    "$(ECO_SYNTH)/edrx.v $(ROUTE_RESULTS)/6_final.v eco/cone_patch.py" -- \
	    python3 eco/cone_patch.py --lib $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	        --old $(ROUTE_RESULTS)/6_final.v --new $(ECO_SYNTH)/edrx.v --start $(ROUTE_RESULTS)/6_final.v \
	        --enumerate apb_paddr --enumerate apb_psel --enumerate apb_penable --enumerate apb_pwrite \
	        --layout-port 'scan_out*' --out $(ECO_PATCH_TCL)

# ---------------------------------------------------------------- round
eco-layout: eco-start eco-patch
	@scripts/redo.sh $(STAMPS)/eco-layout "$(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.gds" \
	    "$(STAMPS)/final $(STAMPS)/eco-patch $(ECO_SCRIPTS) $(ROUTE_SETTINGS)" -- \
	    sh -c 'rm -f $(ECO_LAYOUT)/6_1_fill.odb && \
	        ECO_PATCH=$(CURDIR)/$(ECO_PATCH_TCL) ECO_SCRIPTS=$(CURDIR)/eco CLOCK_TCL=$(CURDIR)/scripts/clock_report.tcl \
	        ECO_TRUNK_TCL=$(CURDIR)/tools/trunk_routing.tcl ECO_ROUTE_TCL=$(CURDIR)/tools/eco_routing.tcl \
	        $(PIN) $(ORFS_ROUTE) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/round.tcl \
	            RUN_LOG_NAME_STEM=6_0_eco && \
	        test -f $(ECO_LAYOUT)/6_1_fill.odb && \
	        $(PIN) $(ORFS_ROUTE) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds'

# ---------------------------------------------------------------- spares
# Every spare cluster with its tile, cells and tie net, and the largest
# distance from a standard-cell site to a cluster.
spare_report = SPARE_DEF=$(LAYOUT_DEF) SPARE_LEFS="$(ROUTE_LEFS)" $(OPENROAD) -no_init -exit scripts/spare_report.tcl

spare-report: eco-layout
	@set -o pipefail; $(spare_report) | grep -v "^\[INFO ODB"

# A layout with one cluster taken away and one with a spare input cut must
# each end the report on its FAIL line; this target passes only if both do.
spare-report-bad: eco-layout
	@for fault in cluster input; do \
	    verdict=$$(SPARE_FAULT=$$fault SPARE_EXTRA=tests/cases/spare_report_bad.tcl $(spare_report) 2>&1 | tail -1); \
	    case "$$verdict" in \
	        "spare_report: FAIL"*) echo "spare-report-bad, $$fault: $$verdict" ;; \
	        *) echo "spare-report-bad: the $$fault fault did not fail the report: $$verdict"; exit 1 ;; \
	    esac; \
	done; \
	echo "spare-report-bad: the report failed both bad layouts, as it must"

# ---------------------------------------------------------------- map
eco-map: eco-layout
	python3 scripts/layout_map.py $(LAYOUT_DEF) runs/edrx_eco_map.png --lef $(CELL_LEF) --lef $(BUILD)/kit/$(SRAM).lef \
	    --mark 'red=spare_*' --added blue=$(ECO_LOGS)/eco_changes.txt --scale 0.4
