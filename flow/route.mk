# ============================================================================
# route.mk : clock tree, routing, finishing, ECO and layout reports
# ============================================================================
#
#   make cts              clock tree, macro clock pins, repair (4_cts.odb)
#   make route            global route, antennas, detailed route, fillers
#   make final            final database, DEF, netlist, SPEF and GDS
#   make eco              ECO round on the final database (variant eco)
#   make layout-rules     reserved met3 tracks and clock trunk layers
#   make layout-rules-bad the same report, shown failing on tests/cases
#   make clock-report     clock latency and skew at ss and ff
#   make clock-paths      stages to the earliest and latest clk sinks at ss
#   make spare-report     spare clusters of the routed layout (-placed: placed)
#   make spare-map        runs/edrx_spare_map.png, spare cells in red
#   make route-pictures   runs/edrx_cts.png and runs/edrx_routed.png
#   make sink-map         clk sinks of the placed layout by gate, with a picture
#   make stage-sweep      one trunk stage on routed met3 and met4 wire at ss and ff
#   make leaf-wire        routed clk leaf nets against the flow's estimate
#
# Included by the Makefile after its own variables. ROUTE_WORK and
# ROUTE_CONFIG move these stages to another work folder or configuration;
# LAYOUT_DEF, LAYOUT_SPEF, LAYOUT_STAMP and LAYOUT_TARGET point the reports
# at another routed layout, such as an ECO's.

ROUTE_WORK     ?= $(BUILD)/flow
ROUTE_CONFIG   ?= $(CURDIR)/flow/config.mk
ROUTE_RESULTS  := $(ROUTE_WORK)/results/sky130hd/edrx/base
CLOCK_TREE     ?= builder
ROUTE_REPORTS  := $(ROUTE_WORK)/reports/sky130hd/edrx/base
ECO_RESULTS    := $(ROUTE_WORK)/results/sky130hd/edrx/eco
ROUTE_LEFS     := $(TECH_LEF) $(CELL_LEF) $(BUILD)/kit/$(SRAM).lef
SIGNOFF_SPEF   ?= $(BUILD)/signoff/edrx/parasitics

ORFS_ROUTE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(ROUTE_CONFIG) FLOW_SCRIPTS=$(CURDIR)/flow \
              WORK_HOME=$(CURDIR)/$(ROUTE_WORK) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS)

ROUTE_SETTINGS := flow/config.mk flow/config_route.mk flow/rules.tcl tools/flow.mk

.PHONY: cts route final eco layout-rules layout-rules-bad clock-report clock-paths clock-paths-bad \
        spare-report spare-report-placed spare-report-bad spare-map route-pictures

# ---------------------------------------------------------------- clock tree
cts: place
	@scripts/redo.sh $(STAMPS)/cts "$(ROUTE_RESULTS)/4_cts.odb $(ROUTE_RESULTS)/4_cts.def" \
	    "$(STAMPS)/place $(ROUTE_SETTINGS) flow/clock_tree.tcl flow/clock_sizes.tcl flow/clock_report.tcl flow/cts.tcl flow/cts_designed.tcl flow/macro_gates.tcl flow/sram_pins.tcl flow/scan_free.tcl constraints tree=$(CLOCK_TREE)" -- \
	    $(PIN) $(ORFS_ROUTE) do-cts

# ---------------------------------------------------------------- routing
route: cts
	@scripts/redo.sh $(STAMPS)/route "$(ROUTE_RESULTS)/5_route.odb" \
	    "$(STAMPS)/cts $(ROUTE_SETTINGS) flow/route.tcl flow/clock_trim.tcl flow/clock_balance.tcl flow/clock_sizes.tcl flow/clock_report.tcl flow/trunk_repair.tcl tools/trunk_routing.tcl" -- \
	    $(PIN) $(ORFS_ROUTE) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ---------------------------------------------------------------- finishing
final: route
	@scripts/redo.sh $(STAMPS)/final "$(ROUTE_RESULTS)/6_final.def $(ROUTE_RESULTS)/6_final.gds" \
	    "$(STAMPS)/route $(ROUTE_SETTINGS)" -- \
	    $(PIN) $(ORFS_ROUTE) do-finish do-gds

# ---------------------------------------------------------------- ECO
# One round on the final database with sign-off's extracted parasitics where
# a sign-off run left them, written as variant eco and finished from there.
eco: final
	@scripts/redo.sh $(STAMPS)/eco "$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds" \
	    "$(STAMPS)/final $(ROUTE_SETTINGS) flow/eco.tcl tools/trunk_routing.tcl $(SIGNOFF_SPEF)" -- \
	    sh -c 'rm -f $(ECO_RESULTS)/6_1_fill.odb && \
	        ECO_SPEF=$(CURDIR)/$(SIGNOFF_SPEF) ECO_TRUNK_TCL=$(CURDIR)/tools/trunk_routing.tcl \
	        $(PIN) $(ORFS_ROUTE) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco && \
	        test -f $(ECO_RESULTS)/6_1_fill.odb && \
	        $(PIN) $(ORFS_ROUTE) FLOW_VARIANT=eco do-6_report do-gds'

# ---------------------------------------------------------------- layout reports
LAYOUT_DEF    ?= $(ROUTE_RESULTS)/6_final.def
LAYOUT_SPEF   ?= $(ROUTE_RESULTS)/6_final.spef
LAYOUT_STAMP  ?= $(STAMPS)/final
LAYOUT_TARGET ?= final

layout-rules: $(LAYOUT_TARGET)
	@scripts/redo.sh $(STAMPS)/layout-rules "$(ROUTE_REPORTS)/layout_rules.txt" \
	    "$(LAYOUT_STAMP) $(LAYOUT_DEF) scripts/layout_rules.tcl" -- \
	    bash -o pipefail -c 'RULES_DEF=$(LAYOUT_DEF) RULES_LEFS="$(ROUTE_LEFS)" \
	        $(OPENROAD) -no_init -exit scripts/layout_rules.tcl | grep -v "^\[INFO ODB\|^OpenROAD\|^Features\|license" \
	        | tee $(ROUTE_REPORTS)/layout_rules.txt.part && \
	        mv $(ROUTE_REPORTS)/layout_rules.txt.part $(ROUTE_REPORTS)/layout_rules.txt'

# The bad layout must fail the report; this target passes only if it does.
layout-rules-bad: kit
	@set -o pipefail; if RULES_DEF=tests/cases/layout_rules_bad.def RULES_LEFS="$(ROUTE_LEFS)" \
	    $(OPENROAD) -no_init -exit scripts/layout_rules.tcl | grep -v "^\[INFO ODB"; then \
	    echo "layout-rules-bad: the report passed a bad layout"; exit 1; \
	else \
	    echo "layout-rules-bad: the report failed the bad layout, as it must"; \
	fi

CLOCK_CORNER_LIBS_ss := $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib
CLOCK_CORNER_LIBS_ff := $(KIT_CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib

clock-report: $(LAYOUT_TARGET)
	@scripts/redo.sh $(STAMPS)/clock-report "$(ROUTE_REPORTS)/clock_ss.txt $(ROUTE_REPORTS)/clock_ff.txt" \
	    "$(LAYOUT_STAMP) $(LAYOUT_DEF) $(LAYOUT_SPEF) scripts/clock_report.tcl constraints/edrx_func.sdc" -- \
	    bash -o pipefail -c 'for corner in ss ff; do \
	        if [ $$corner = ss ]; then libs="$(CLOCK_CORNER_LIBS_ss)"; else libs="$(CLOCK_CORNER_LIBS_ff)"; fi; \
	        CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" CLOCK_LEFS="$(ROUTE_LEFS)" CLOCK_DEF=$(LAYOUT_DEF) \
	            CLOCK_SPEF=$(LAYOUT_SPEF) CLOCK_SDC=constraints/edrx_func.sdc \
	            $(PIN) $(OPENROAD) -no_init -exit scripts/clock_report.tcl \
	            | grep -v "^\[INFO ODB\|STA-1140\|^OpenROAD\|^Features\|license" \
	            | tee $(ROUTE_REPORTS)/clock_$$corner.txt.part || exit 1; \
	        mv $(ROUTE_REPORTS)/clock_$$corner.txt.part $(ROUTE_REPORTS)/clock_$$corner.txt; \
	    done'

clock_paths = CLOCK_CORNER=ss CLOCK_LIBS="$(CLOCK_CORNER_LIBS_ss)" CLOCK_LEFS="$(ROUTE_LEFS)" CLOCK_DEF=$(1) \
	    CLOCK_SPEF=$(2) CLOCK_SDC=constraints/edrx_func.sdc \
	    $(PIN) $(OPENROAD) -no_init -exit scripts/clock_paths.tcl \
	    | grep -v "^\[INFO ODB\|STA-1140\|^OpenROAD\|^Features\|license"

clock-paths: $(LAYOUT_TARGET)
	@scripts/redo.sh $(STAMPS)/clock-paths "$(ROUTE_REPORTS)/clock_paths_ss.txt" \
	    "$(LAYOUT_STAMP) $(LAYOUT_DEF) $(LAYOUT_SPEF) scripts/clock_paths.tcl constraints/edrx_func.sdc" -- \
	    bash -o pipefail -c '$(call clock_paths,$(LAYOUT_DEF),$(LAYOUT_SPEF)) \
	        | tee $(ROUTE_REPORTS)/clock_paths_ss.txt.part && \
	        mv $(ROUTE_REPORTS)/clock_paths_ss.txt.part $(ROUTE_REPORTS)/clock_paths_ss.txt'

# A layout without its parasitics and a copy whose clk net reaches no sink
# must each stop the report on its FAIL line; this target passes only if
# both do.
CLOCK_PATHS_BAD := $(BUILD)/clock/clock_paths_bad

clock-paths-bad: $(LAYOUT_TARGET)
	@mkdir -p $(CLOCK_PATHS_BAD)
	@sed '/^    - clk (/,/;\s*$$/c\    - clk ( PIN clk ) + USE CLOCK ;' $(LAYOUT_DEF) > $(CLOCK_PATHS_BAD)/no_sinks.def
	@for case in no_spef no_sinks; do \
	    if [ $$case = no_spef ]; then def=$(LAYOUT_DEF); spef=$(CLOCK_PATHS_BAD)/missing.spef; \
	    else def=$(CLOCK_PATHS_BAD)/no_sinks.def; spef=$(LAYOUT_SPEF); fi; \
	    verdict=$$($(call clock_paths,$$def,$$spef) | tail -1); \
	    case "$$verdict" in \
	        "clock_paths: FAIL"*) echo "clock-paths-bad, $$case: $$verdict" ;; \
	        *) echo "clock-paths-bad: the $$case layout did not fail the report: $$verdict"; exit 1 ;; \
	    esac; \
	done; \
	echo "clock-paths-bad: the report failed both bad layouts, as it must"

# ---------------------------------------------------------------- spares
# Every spare cluster with its tile, cells and tie net, and the largest
# distance from a standard-cell site to a cluster, on the placed and on the
# routed layout.
spare_report = SPARE_DEF=$(1) SPARE_LEFS="$(ROUTE_LEFS)" $(OPENROAD) -no_init -exit scripts/spare_report.tcl

spare-report-placed: place
	@set -o pipefail; $(call spare_report,$(PLACED_DEF)) | grep -v "^\[INFO ODB"

spare-report: $(LAYOUT_TARGET)
	@set -o pipefail; $(call spare_report,$(LAYOUT_DEF)) | grep -v "^\[INFO ODB"

# A layout with one cluster taken away, one with a spare input cut and one
# with a spare half hooked up must each end the report on its FAIL line;
# this target passes only if all three do.
spare-report-bad: place
	@for fault in cluster input half; do \
	    verdict=$$(SPARE_FAULT=$$fault SPARE_EXTRA=tests/cases/spare_report_bad.tcl $(call spare_report,$(PLACED_DEF)) 2>&1 | tail -1); \
	    case "$$verdict" in \
	        "spare_report: FAIL"*) echo "spare-report-bad, $$fault: $$verdict" ;; \
	        *) echo "spare-report-bad: the $$fault fault did not fail the report: $$verdict"; exit 1 ;; \
	    esac; \
	done; \
	echo "spare-report-bad: the report failed all three bad layouts, as it must"

# ---------------------------------------------------------------- pictures
spare-map: $(LAYOUT_TARGET)
	python3 scripts/layout_map.py $(LAYOUT_DEF) runs/edrx_spare_map.png --lef $(CELL_LEF) --lef $(BUILD)/kit/$(SRAM).lef \
	    --mark 'red=spare_*' --scale 0.4

route-pictures: $(LAYOUT_TARGET)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ROUTE_RESULTS)/4_cts.def PICTURE_PNG=runs/edrx_cts.png \
	    PICTURE_LEFS="$(ROUTE_LEFS)" $(PICTURE_EXE) -no_init -exit scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DEF) PICTURE_PNG=runs/edrx_routed.png \
	    PICTURE_LEFS="$(ROUTE_LEFS)" $(PICTURE_EXE) -no_init -exit scripts/picture.tcl

# ---------------------------------------------------------------- clock distribution data
# The sink map of the placed layout before the tree, the one-stage sweep of
# the trunk cells and the leaf-net wire of a routed layout, from which the
# clock tree's structure and settings are chosen (plan, clock distribution).
CLOCK_DATA := $(BUILD)/clock
SINK_MAP   := python3 scripts/sink_map.py --lef $(CELL_LEF) --lef $(BUILD)/kit/$(SRAM).lef

.PHONY: sink-map sink-map-bad stage-sweep stage-sweep-bad leaf-wire leaf-wire-bad

sink-map: place
	$(PIN) $(SINK_MAP) $(PLACED_DEF) $(CLOCK_DATA)/sink_map --png runs/edrx_sink_map.png

# The map must stop on a layout without a clk net and on one without sinks
sink-map-bad: place
	@mkdir -p $(CLOCK_DATA)/sink_map_bad
	@sed '/^    - clk (/,/;\s*$$/d' $(PLACED_DEF) > $(CLOCK_DATA)/sink_map_bad/no_clock.def
	@sed '/^    - clk (/,/;\s*$$/c\    - clk ( PIN clk ) + USE SIGNAL ;' $(PLACED_DEF) > $(CLOCK_DATA)/sink_map_bad/no_sinks.def
	@for case in no_clock no_sinks; do \
	    if $(PIN) $(SINK_MAP) $(CLOCK_DATA)/sink_map_bad/$$case.def $(CLOCK_DATA)/sink_map_bad/$$case; then \
	        echo "sink-map-bad: the map passed $$case"; exit 1; \
	    fi; \
	done; echo "sink-map-bad: both bad layouts failed, as they must"

stage-sweep: kit
	@mkdir -p $(CLOCK_DATA) $(STAMPS)
	@scripts/redo.sh $(STAMPS)/stage-sweep "$(CLOCK_DATA)/stage_sweep.csv $(CLOCK_DATA)/stage_sweep.txt" \
	    "scripts/stage_sweep.tcl flow/pdn.tcl $(TECH_LEF) $(CELL_LEF) $(FLOW_HOME)/platforms/sky130hd" -- \
	    bash -c 'SWEEP_OUT=$(CLOCK_DATA) SWEEP_THREADS=2 $(PIN) $(LAYOUT_EXE) -no_init -threads 2 -exit \
	        scripts/stage_sweep.tcl > $(CLOCK_DATA)/stage_sweep.log 2>&1 || { tail -n 5 $(CLOCK_DATA)/stage_sweep.log; exit 1; }'
	@cat $(CLOCK_DATA)/stage_sweep.txt

# A vertical chain allowed onto met2 must fail the sweep
stage-sweep-bad:
	@mkdir -p $(CLOCK_DATA)/bad
	@if SWEEP_OUT=$(CLOCK_DATA)/bad SWEEP_LAYERS=met2-met3 SWEEP_CELLS=clkinv_16_pair SWEEP_SHAPES=vertical \
	    SWEEP_LENGTHS=500 $(PIN) $(LAYOUT_EXE) -no_init -threads 2 -exit scripts/stage_sweep.tcl \
	    > $(CLOCK_DATA)/bad/stage_sweep.log 2>&1; then \
	    echo "stage-sweep-bad: the sweep passed a chain routed on met2"; exit 1; \
	else \
	    grep -h "stage-sweep: FAIL" $(CLOCK_DATA)/bad/cases/*/case.log; \
	    echo "stage-sweep-bad: the sweep failed the chain routed on met2, as it must"; \
	fi

LEAF_WIRE := $(CLOCK_DATA)/leaf_wire
leaf_wire = LEAF_LIBS="$(CLOCK_CORNER_LIBS_ss)" LEAF_LEFS="$(ROUTE_LEFS)" LEAF_DEF=$(1) \
	    LEAF_SPEF=$(LAYOUT_SPEF) LEAF_SIGNOFF_SPEF=$(2) LEAF_SDC=constraints/edrx_func.sdc \
	    LEAF_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl LEAF_OUT=$(LEAF_WIRE) \
	    $(PIN) $(OPENROAD) -no_init -exit scripts/leaf_wire.tcl | grep -v "^\[INFO ODB\|STA-1140\|^OpenROAD\|^Features\|license"

leaf-wire: $(LAYOUT_TARGET)
	@mkdir -p $(LEAF_WIRE)
	@set -o pipefail; $(call leaf_wire,$(LAYOUT_DEF),$(if $(wildcard $(VIEWS)/edrx_max.spef),$(VIEWS)/edrx_max.spef)) | tee $(LEAF_WIRE).txt

# A copy of the layout without wiring on its leaf nets must stop the report
leaf-wire-bad: $(LAYOUT_TARGET)
	@mkdir -p $(LEAF_WIRE)
	@awk '/^    - / { leaf = ($$2 ~ /^clk(net_leaf|_leaf)_/) } \
	    leaf && /^      (\+ ROUTED|NEW) / { if ($$0 ~ / ;$$/) print "      ;"; next } { print }' \
	    $(LAYOUT_DEF) > $(LEAF_WIRE)/unrouted_leaf.def
	@set -o pipefail; if $(call leaf_wire,$(LEAF_WIRE)/unrouted_leaf.def,) | tail -3; then \
	    echo "leaf-wire-bad: the report ran on a layout without leaf wiring"; exit 1; \
	else \
	    echo "leaf-wire-bad: the report stopped on a layout without leaf wiring, as it must"; \
	fi
