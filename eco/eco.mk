# ============================================================================
# eco.mk : release 1.3.1, SFD_TIMEOUT = 0 disables the SFD timeout, as a
#          metal-only fix on the spare cells of the routed release 1.3 layout
# ============================================================================
#
#   make eco-start     release 1.3's routed layout, rebuilt from rtl/ and
#                      shown equal to the released one (eco/start.md5)
#   make eco-src       a copy of rtl/, tb/, model/ and tests/cases with the
#                      patches of eco/ applied
#   make eco-synth     synthesis of the patched RTL
#   make eco-layout    the metal fix on the start (variant eco_1_3_1), its
#                      final report and GDS
#
# Included by the Makefile after route.mk. The release 1.3 sources are never
# edited for the fix: its RTL, model, bench and vector changes are patches.

ECO_VARIANT   := eco_1_3_1
ECO_WORK      := $(BUILD)/eco
ECO_SRC       := $(ECO_WORK)/src
ECO_SYNTH     := $(ECO_WORK)/synth
ECO_DESIGN    := eco/design.json
ECO_CONFIG    := signoff/edrx_1_3_1.toml
ECO_PATCHES   := eco/rtl.patch eco/bench.patch eco/cases.patch
ECO_RTL        = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_LAYOUT    := $(ROUTE_WORK)/results/sky130hd/edrx/$(ECO_VARIANT)
ECO_LOGS      := $(ROUTE_WORK)/reports/sky130hd/edrx/$(ECO_VARIANT)

.PHONY: eco-start eco-src eco-synth eco-patch eco-layout

# ---------------------------------------------------------------- start
eco-start: final
	@want=$$(cut -d' ' -f1 eco/start.md5); have=$$(md5sum < $(ROUTE_RESULTS)/6_final.def | cut -d' ' -f1); \
	if [ "$$want" = "$$have" ]; then \
	    echo "eco-start: the rebuilt release 1.3 layout equals the released one (6_final.def $$have)"; \
	else \
	    echo "eco-start: the rebuilt release 1.3 layout differs from the released one ($$have, released $$want)"; \
	    exit 1; \
	fi

# ---------------------------------------------------------------- patched copy
eco-src:
	@scripts/redo.sh $(STAMPS)/eco-src "$(ECO_SRC)/rtl/edrx.sv $(ECO_SRC)/tests/cases/smoke.cmd" \
	    "rtl tb model tests/cases $(ECO_PATCHES)" -- \
	    sh -c 'set -e; rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests && cp -r rtl tb model $(ECO_SRC)/ && \
	        cp -r tests/cases $(ECO_SRC)/tests/ && cd $(ECO_SRC) && \
	        for p in $(ECO_PATCHES); do patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$$p; done'

# ---------------------------------------------------------------- synthesis
eco-synth: eco-src kit
	@scripts/redo.sh $(STAMPS)/eco-synth "$(ECO_SYNTH)/edrx.v" \
	    "$(ECO_RTL) constraints/edrx_func.sdc tools/synth.tcl tools/flow.mk $(STAMPS)/kit effort=$(SYNTHESIS_EFFORT)" -- \
	    $(PIN) $(SYNTHESIS) -top edrx $(foreach lib,$(SYNTH_LIBS),-lib $(lib)) \
	        $(foreach lef,$(SYNTH_LEFS),-lef $(lef)) -sdc constraints/edrx_func.sdc \
	        -sdc_dir /opt/signoff -out $(ECO_SYNTH) -threads $(THREADS) \
	        -effort $(SYNTHESIS_EFFORT) -- $(ECO_RTL)

# ---------------------------------------------------------------- fix
# The SFD_TIMEOUT bits of the core-side configuration copy, by the packed
# order of the configuration record in edrx_pkg.
ECO_ZERO_TEST := u_cfg_sync.cfg[56:49]
ECO_PATCH_TCL := $(ECO_WORK)/fix_patch.tcl
ECO_NETS      := $(ECO_WORK)/fix_nets.txt
ECO_SCRATCH   := $(ECO_WORK)/fix
ECO_ENV        = FIX_LEFS="$(abspath $(ROUTE_LEFS))" FIX_PATCH=$(CURDIR)/$(ECO_PATCH_TCL) \
                 FIX_RULES_TCL=$(CURDIR)/flow/rules.tcl FIX_START_DEF=$(CURDIR)/$(ROUTE_RESULTS)/6_final.def \
                 FIX_DRC_REPORT=$(CURDIR)/$(ECO_SCRATCH)/drc.rpt FIX_ANTENNA_REPORT=$(CURDIR)/$(ECO_SCRATCH)/antenna.rpt \
                 FIX_SCRATCH_DEF=$(CURDIR)/$(ECO_SCRATCH)/scratch.def FIX_PATCHED_DEF=$(CURDIR)/$(ECO_SCRATCH)/patched.def \
                 FIX_ODB=$(CURDIR)/$(ECO_LAYOUT)/6_1_fill.odb

eco-patch: eco-synth eco-start
	@scripts/redo.sh $(STAMPS)/eco-patch "$(ECO_PATCH_TCL) $(ECO_NETS)" \
	    "$(ECO_SYNTH)/edrx.v $(ROUTE_RESULTS)/6_final.v $(ROUTE_RESULTS)/6_final.def eco/fix_patch.py eco/cone_patch.py \
	     zero=$(ECO_ZERO_TEST)" -- \
	    $(PIN) python3 eco/fix_patch.py --lib $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	        --start $(ROUTE_RESULTS)/6_final.v --def $(ROUTE_RESULTS)/6_final.def --new $(ECO_SYNTH)/edrx.v \
	        --zero '$(ECO_ZERO_TEST)' --out $(ECO_PATCH_TCL) --nets $(ECO_NETS)

# Edits and routing in a scratch session, the new wiring spliced into the
# start DEF, and the variant's final report and GDS from that DEF
eco-layout: eco-patch
	@scripts/redo.sh $(STAMPS)/eco-layout "$(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.gds" \
	    "$(STAMPS)/eco-patch $(ROUTE_RESULTS)/6_final.def $(ROUTE_RESULTS)/6_final.sdc eco/fix.tcl eco/splice_def.py \
	     eco/load.tcl flow/rules.tcl $(ROUTE_SETTINGS)" -- \
	    sh -c 'set -e; rm -rf $(ECO_SCRATCH) $(ECO_LAYOUT) && mkdir -p $(ECO_SCRATCH) $(ECO_LAYOUT) && \
	        $(ECO_ENV) $(PIN) $(LAYOUT_EXE) -no_init -no_splash -threads $(THREADS) -exit eco/fix.tcl \
	            > $(ECO_SCRATCH)/fix.log 2>&1 || { tail -20 $(ECO_SCRATCH)/fix.log; exit 1; }; \
	        grep "FLW-130\|violations\|Routed nets" $(ECO_SCRATCH)/fix.log; \
	        python3 eco/splice_def.py --start $(ROUTE_RESULTS)/6_final.def --scratch $(ECO_SCRATCH)/scratch.def \
	            --nets $(ECO_NETS) --out $(ECO_SCRATCH)/patched.def && \
	        $(ECO_ENV) $(PIN) $(LAYOUT_EXE) -no_init -no_splash -threads $(THREADS) -exit eco/load.tcl \
	            > $(ECO_SCRATCH)/load.log 2>&1 || { tail -20 $(ECO_SCRATCH)/load.log; exit 1; }; \
	        cp $(ROUTE_RESULTS)/6_final.sdc $(ECO_LAYOUT)/6_1_fill.sdc && \
	        cp $(ROUTE_RESULTS)/6_final.sdc $(ECO_LAYOUT)/6_final.sdc && \
	        $(PIN) $(ORFS_ROUTE) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds'

# ---------------------------------------------------------------- mask XOR
# The release 1.3.1 GDS against release 1.3's, layer by layer. Only mcon to
# met4 may change, and every placed cell keeps its place and definition.
XOR_OLD  ?= $(ROUTE_RESULTS)/6_final.gds
XOR_NEW  ?= $(ECO_LAYOUT)/6_final.gds
XOR_WORK := $(BUILD)/gds_xor

.PHONY: gds-xor gds-xor-bad eco-equiv-old-bad eco-old-netlist-bad

gds-xor: eco-layout
	@mkdir -p $(XOR_WORK)
	$(PIN) python3 scripts/gds_xor.py $(XOR_OLD) $(XOR_NEW) --top edrx --report $(XOR_WORK)/gds_xor.txt

# XOR_OLD against itself must pass and against its copy with one poly shape
# moved must fail on poly alone; this target passes only if both do.
gds-xor-bad: final
	@mkdir -p $(XOR_WORK)
	@$(PIN) python3 scripts/gds_xor.py $(XOR_OLD) $(XOR_OLD) > $(XOR_WORK)/self.txt || { \
	    cat $(XOR_WORK)/self.txt; echo "gds-xor-bad: $(XOR_OLD) does not pass against itself, so the bad copy proves nothing"; exit 1; }
	@$(PIN) python3 tests/cases/gds_xor_bad.py $(XOR_OLD) $(XOR_WORK)/poly_moved.gds --layer 66/20 --dy 0.5
	@$(PIN) python3 scripts/gds_xor.py $(XOR_OLD) $(XOR_WORK)/poly_moved.gds > $(XOR_WORK)/poly_moved.txt; \
	status=$$?; verdict=$$(tail -1 $(XOR_WORK)/poly_moved.txt); \
	case "$$status $$verdict" in \
	    "1 gds_xor: FAIL frozen layers changed: poly.drawing 66/20; 1 cell definition differs") \
	        rm -f $(XOR_WORK)/poly_moved.gds; \
	        echo "gds-xor-bad: $$verdict"; echo "gds-xor-bad: the check failed the moved poly shape, as it must" ;; \
	    *) cat $(XOR_WORK)/poly_moved.txt; echo "gds-xor-bad: the moved poly shape did not fail the check alone (exit status $$status)"; exit 1 ;; \
	esac

# ---------------------------------------------------------------- proof against release 1.3
# The release 1.3.1 hand-off netlist against the release 1.3 RTL must be
# found different, which shows that the fix is in it. No answer fails too:
# the difference lies behind a detection and an SFD_TIMEOUT of 0, deeper
# than the checker's search from reset reaches.
eco-equiv-old-bad: views-netlist
	@mkdir -p $(BUILD)/equiv
	@env EQUIV_DESIGN=design.json $(PIN) $(EQUIVALENCE) $(VIEWS)/edrx.v $(BUILD)/equiv/release_1_3_rtl \
	    > $(BUILD)/equiv/release_1_3_rtl.txt 2>&1; status=$$?; tail -1 $(BUILD)/equiv/release_1_3_rtl.txt; \
	case $$status in \
	    1) echo "eco-equiv-old-bad: the release 1.3.1 netlist differs from the release 1.3 RTL, as it must" ;; \
	    0) echo "eco-equiv-old-bad: the release 1.3.1 netlist equals the release 1.3 RTL, so the fix is not in it"; exit 1 ;; \
	    *) echo "eco-equiv-old-bad: no answer (exit status $$status)"; exit 1 ;; \
	esac

# The release 1.3 netlist, written from the start layout as the hand-off
# netlist is, must fail the runs that hold the new cases on the release
# 1.3.1 bench, on the bench's own checks. gate-check-netlist shows the
# release 1.3.1 netlist passing them.
ECO_OLD_NETLIST := $(ECO_WORK)/release_1_3/edrx.v
ECO_NEW_RUNS    := sfd enable resets

eco-old-netlist-bad: eco-start eco-src
	@mkdir -p $(ECO_WORK)/release_1_3 $(OWNCHECKS)/old_netlist
	@scripts/redo.sh $(STAMPS)/eco-old-netlist "$(ECO_OLD_NETLIST)" \
	    "$(ROUTE_RESULTS)/6_final.def $(VIEWS_LEFS) scripts/views_netlist.tcl" -- \
	    sh -c 'VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(ROUTE_RESULTS)/6_final.def VIEWS_NETLIST=$(ECO_OLD_NETLIST) \
	        VIEWS_NETLIST_PWR=$(ECO_WORK)/release_1_3/edrx_pwr.v \
	        $(VIEWS_WRITE) scripts/views_netlist.tcl > $(ECO_WORK)/release_1_3/netlist.log 2>&1'
	@for run in $(ECO_NEW_RUNS); do \
	    log=$(OWNCHECKS)/old_netlist/$$run.log; \
	    $(PIN) $(GATE_SIM) +define+EDRX_GATE_CHECK +define+EDRX_GATE_NETLIST +define+FUNCTIONAL +define+UNIT_DELAY= \
	        +incdir+$(ECO_SRC)/tb -v $(KIT_CELLS)/verilog/primitives.v -v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v \
	        $(ECO_SRC)/tb/models/$(SRAM).sv $(ECO_OLD_NETLIST) $(ECO_SRC)/tb/edrx_tb.sv +test=$$run > $$log 2>&1; \
	    if grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH FAIL: clock gate' $$log; then \
	        echo "eco-old-netlist-bad: $$run: $$(grep -m1 '^BENCH FAIL' $$log)"; \
	    else \
	        echo "eco-old-netlist-bad: the release 1.3 netlist did not fail run $$run on its own checks, see $$log"; exit 1; \
	    fi; \
	done; \
	echo "eco-old-netlist-bad: the release 1.3 netlist failed every run with the new cases, as it must"

# ---------------------------------------------------------------- paths of the fix
# Worst setup and hold slack through every used spare and the start gate
# of the timeout term, on the hand-off netlist and parasitics.
ECO_PATH_PINS  = _056286_/X $(shell sed -n 's/^  {\(spare_[^ ]*\) .*/\1/p' $(ECO_PATCH_TCL) 2>/dev/null | sed 's|$$|/Y|')
eco_paths = PATHS_CORNER=$(1) PATHS_NETLIST=$(VIEWS)/edrx.v PATHS_SPEF=$(VIEWS)/edrx_$(2).spef \
            PATHS_LIBS="$(KIT_CELLS)/lib/sky130_fd_sc_hd__$(1).lib $(KIT_MACROS)/lib/$(SRAM)_TT_1p8V_25C.lib" \
            PATHS_SDC=$(VIEWS)/edrx_func.sdc PATHS_PINS="$(ECO_PATH_PINS)" \
            $(PIN) sta -no_init -no_splash -exit scripts/fix_paths.tcl

.PHONY: eco-paths
eco-paths: views-netlist views-sdc-func views-spef-ss_100C_1v60 views-spef-ff_n40C_1v95
	@$(call eco_paths,ss_100C_1v60,max) | grep -v '^Warning'
	@$(call eco_paths,ff_n40C_1v95,min) | grep -v '^Warning'

# Pins, routed length and bounding box of every net that the fix changed
.PHONY: eco-nets
eco-nets: eco-layout
	@python3 scripts/fix_nets.py $(ECO_LAYOUT)/6_final.def $(ECO_NETS)

# Picture of the fix's area: its nets and used spares highlighted, the
# other wiring left out
ECO_PICTURE_AREA := 1790 960 1910 1160

.PHONY: eco-picture
eco-picture: eco-layout
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_LAYOUT)/6_final.def PICTURE_LEFS="$(ROUTE_LEFS)" \
	    PICTURE_NETS=$(ECO_NETS) PICTURE_CELLS="$(shell sed -n 's/^  {\(spare_[^ ]*\) .*/\1/p' $(ECO_PATCH_TCL))" \
	    PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_PNG=runs/edrx_fix.png \
	    $(PICTURE_EXE) -no_init -gui -exit scripts/fix_picture.tcl
