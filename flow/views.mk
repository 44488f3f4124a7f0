# ============================================================================
# views.mk : hand-off views of the routed block
# ============================================================================

# Included by the Makefile after route.mk. The views are read from the
# routed layout in VIEWS_FROM (RESULTS unless the Makefile names an ECO's)
# and never rebuild it.

VIEWS          := $(BUILD)/views
VIEWS_WORK     := $(BUILD)/views-work
VIEWS_LOGS     := $(VIEWS_WORK)/logs
VIEWS_STAMPS   := $(VIEWS_WORK)/stamps
VIEWS_FROM     ?= $(RESULTS)
VIEWS_DEF      := $(VIEWS_FROM)/6_final.def
VIEWS_GDS      := $(VIEWS_FROM)/6_final.gds
VIEWS_LEFS     := $(TECH_LEF) $(CELL_LEF) $(BUILD)/kit/$(SRAM).lef
VIEWS_SRAM_LIB := $(KIT_MACROS)/lib/$(SRAM)_TT_1p8V_25C.lib
VIEWS_RULES    := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEWS_JOBS     ?= 3

# Views and insertion delays come from the layout tool, one thread a
# session. The abstract check and the port timing of views-compare run in
# OpenROAD, as the sign-off does.
VIEWS_WRITE    := $(PIN) $(LAYOUT_EXE) -no_init -threads 1 -exit
VIEWS_TIME     := $(PIN) $(OPENROAD) -no_init -threads 1 -exit
VIEWS_QUIET    := grep -v "^\[INFO ODB\|^OpenROAD \|^Features\|license\|^\[INFO ORD-0030"

# A step's log stays in VIEWS_LOGS, and its end is shown when it fails.
views_log = > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/$(1).log; exit 1; }

# ---------------------------------------------------------------- corners
# Each timing corner is paired with its extraction corner, and each runs in
# a session of its own: with several corners loaded the fast model would
# get the slow delays.
VIEWS_CORNERS   := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES     := func shift
rc_ss_100C_1v60 := max
rc_tt_025C_1v80 := nom
rc_ff_n40C_1v95 := min
views_libs       = $(KIT_CELLS)/lib/sky130_fd_sc_hd__$(1).lib $(VIEWS_SRAM_LIB)

VIEWS_SPEFS    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/edrx_$(rc_$(corner)).spef)
VIEWS_MODELS   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/edrx_$(corner).lib)
VIEWS_SDCS     := $(foreach mode,$(VIEWS_MODES),$(VIEWS)/edrx_$(mode).sdc)

# The per-corner and per-mode steps are pattern rules, which make would not
# search for a phony target, so only the fixed names are declared phony.
.PHONY: views views-build views-layout views-gds views-netlist views-lef views-check views-check-bad \
        views-update views-compare

views:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(VIEWS_JOBS) views-build
	@echo "views: $(VIEWS) holds edrx.gds, edrx.lef, edrx.v, edrx_pwr.v, $(notdir $(VIEWS_SPEFS) $(VIEWS_MODELS) $(VIEWS_SDCS))"

views-build: views-gds views-netlist views-check $(addprefix views-model-,$(VIEWS_CORNERS)) \
             $(addprefix views-sdc-,$(VIEWS_MODES))

views-layout:
	@for file in $(VIEWS_DEF) $(VIEWS_GDS) $(VIEWS_LEFS); do \
	    [ -f $$file ] || { echo "views: no $$file, the routed layout and the kit views come first"; exit 1; }; \
	done
	@mkdir -p $(VIEWS) $(VIEWS_LOGS)

# ---------------------------------------------------------------- GDS and netlists
views-gds: views-layout
	@scripts/redo.sh $(VIEWS_STAMPS)/gds "$(VIEWS)/edrx.gds" "$(VIEWS_GDS) scripts/views_gds.py" -- \
	    $(PIN) python3 scripts/views_gds.py $(VIEWS_GDS) $(VIEWS)/edrx.gds edrx $(SRAM)

views-netlist: views-layout
	@scripts/redo.sh $(VIEWS_STAMPS)/netlist "$(VIEWS)/edrx.v $(VIEWS)/edrx_pwr.v" \
	    "$(VIEWS_DEF) $(VIEWS_LEFS) scripts/views_netlist.tcl" -- \
	    sh -c 'VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_DEF) \
	        VIEWS_NETLIST=$(VIEWS)/edrx.v VIEWS_NETLIST_PWR=$(VIEWS)/edrx_pwr.v \
	        $(VIEWS_WRITE) scripts/views_netlist.tcl $(call views_log,netlist)'

# ---------------------------------------------------------------- abstract
views-lef: views-layout
	@scripts/redo.sh $(VIEWS_STAMPS)/lef "$(VIEWS)/edrx.lef" "$(VIEWS_DEF) $(VIEWS_LEFS) scripts/views_lef.tcl" -- \
	    sh -c 'VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_DEF) VIEWS_LEF=$(VIEWS)/edrx.lef.part \
	        $(VIEWS_WRITE) scripts/views_lef.tcl $(call views_log,lef) && \
	        mv $(VIEWS)/edrx.lef.part $(VIEWS)/edrx.lef'

views-check: views-lef
	@scripts/redo.sh $(VIEWS_STAMPS)/check "$(VIEWS_WORK)/check_abstract.txt" \
	    "$(VIEWS)/edrx.lef $(VIEWS_DEF) $(VIEWS_LEFS) scripts/check_abstract.tcl" -- \
	    bash -o pipefail -c 'ABSTRACT_LEF=$(VIEWS)/edrx.lef ABSTRACT_DEF=$(VIEWS_DEF) ABSTRACT_LEFS="$(VIEWS_LEFS)" \
	        $(VIEWS_TIME) scripts/check_abstract.tcl | $(VIEWS_QUIET) | tee $(VIEWS_WORK)/check_abstract.txt.part && \
	        mv $(VIEWS_WORK)/check_abstract.txt.part $(VIEWS_WORK)/check_abstract.txt'

# Every bad copy of the abstract must fail the check with a finding (exit
# status 1); this target passes only if each does.
VIEWS_BAD := moved_pin blocked_track swapped_pins outline

views-check-bad: views-lef
	@tclsh tests/cases/abstract_bad.tcl $(VIEWS)/edrx.lef $(VIEWS_WORK)/bad || exit 1; \
	for bad in $(VIEWS_BAD); do \
	    ABSTRACT_LEF=$(VIEWS_WORK)/bad/$$bad.lef ABSTRACT_DEF=$(VIEWS_DEF) ABSTRACT_LEFS="$(VIEWS_LEFS)" \
	        $(VIEWS_TIME) scripts/check_abstract.tcl > $(VIEWS_WORK)/bad/$$bad.txt 2>&1; \
	    status=$$?; \
	    $(VIEWS_QUIET) $(VIEWS_WORK)/bad/$$bad.txt; \
	    case $$status in \
	        1) echo "views-check-bad: the check failed the bad abstract $$bad.lef, as it must" ;; \
	        0) echo "views-check-bad: the check passed the bad abstract $$bad.lef"; exit 1 ;; \
	        *) echo "views-check-bad: the check could not judge $$bad.lef (exit status $$status)"; exit 1 ;; \
	    esac; \
	done

# ---------------------------------------------------------------- parasitics
views-spef-%: views-layout
	@scripts/redo.sh $(VIEWS_STAMPS)/spef_$* "$(VIEWS)/edrx_$(rc_$*).spef" \
	    "$(VIEWS_DEF) $(VIEWS_LEFS) $(VIEWS_RULES).$(rc_$*).calibre scripts/views_extract.tcl" -- \
	    sh -c 'VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_DEF) \
	        VIEWS_RULES=$(VIEWS_RULES).$(rc_$*).calibre VIEWS_SPEF=$(VIEWS)/edrx_$(rc_$*).spef.part \
	        $(VIEWS_WRITE) scripts/views_extract.tcl $(call views_log,spef_$(rc_$*)) && \
	        mv $(VIEWS)/edrx_$(rc_$*).spef.part $(VIEWS)/edrx_$(rc_$*).spef'

# ---------------------------------------------------------------- timing models
views-model-%: views-spef-%
	@scripts/redo.sh $(VIEWS_STAMPS)/model_$* "$(VIEWS)/edrx_$*.lib" \
	    "$(VIEWS)/edrx_$(rc_$*).spef $(VIEWS_DEF) $(VIEWS_LEFS) $(call views_libs,$*) \
	     constraints/edrx_func.sdc scripts/views_model.tcl" -- \
	    sh -c 'mkdir -p $(VIEWS_WORK)/model_$* && VIEWS_CORNER=$* VIEWS_RC=$(rc_$*) \
	        VIEWS_LIBS="$(call views_libs,$*)" VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_DEF) \
	        VIEWS_SPEF=$(VIEWS)/edrx_$(rc_$*).spef VIEWS_SDC=constraints/edrx_func.sdc \
	        VIEWS_WORK=$(VIEWS_WORK)/model_$* VIEWS_MODEL=$(VIEWS)/edrx_$*.lib.part \
	        $(VIEWS_WRITE) scripts/views_model.tcl $(call views_log,model_$*) && \
	        mv $(VIEWS)/edrx_$*.lib.part $(VIEWS)/edrx_$*.lib'

# ---------------------------------------------------------------- standalone constraints
# The clock insertion delay of every clock, taken as the sign-off takes it,
# for each mode and corner in a session of its own.
define views_latency
views-latency-$(1)-$(2): views-spef-$(2)
	@scripts/redo.sh $(VIEWS_STAMPS)/latency_$(1)_$(2) "$(VIEWS_WORK)/latency_$(1)_$(2).txt" \
	    "$(VIEWS)/edrx_$(rc_$(2)).spef $(VIEWS_DEF) $(VIEWS_LEFS) $(call views_libs,$(2)) \
	     constraints/edrx_$(1).sdc scripts/views_latency.tcl" -- \
	    sh -c 'VIEWS_LIBS="$(call views_libs,$(2))" VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_DEF) \
	        VIEWS_SPEF=$(VIEWS)/edrx_$(rc_$(2)).spef VIEWS_SDC=constraints/edrx_$(1).sdc \
	        VIEWS_OUT=$(VIEWS_WORK)/latency_$(1)_$(2).txt \
	        $(VIEWS_WRITE) scripts/views_latency.tcl $(call views_log,latency_$(1)_$(2))'
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_latency,$(mode),$(corner)))))

views-sdc-%: $(foreach corner,$(VIEWS_CORNERS),views-latency-%-$(corner))
	@scripts/redo.sh $(VIEWS_STAMPS)/sdc_$* "$(VIEWS)/edrx_$*.sdc" \
	    "constraints/edrx_$*.sdc scripts/views_sdc.tcl $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/latency_$*_$(corner).txt)" -- \
	    tclsh scripts/views_sdc.tcl constraints/edrx_$*.sdc $(VIEWS)/edrx_$*.sdc \
	        $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_WORK)/latency_$*_$(corner).txt)

# ---------------------------------------------------------------- committed copies
# The abstract and the models are kept in views/, and the sign-off compares
# them with the ones just built.
views-update: views
	@mkdir -p views
	cp $(VIEWS)/edrx.lef $(VIEWS_MODELS) views/

# ---------------------------------------------------------------- model against flat timing
# Slack at every port at ss and ff, three ways, each in a session of its own
# and all six at once, in OpenROAD as the sign-off times: the routed block
# and the model in a wrapper, both with the standalone functional
# constraints, and the routed block with the constraints that the sign-off
# reads.
VIEWS_COMPARE := $(VIEWS_WORK)/compare

views-compare: views
	@mkdir -p $(VIEWS_COMPARE)
	@pids=""; \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    case $$corner in ss_*) rc=max ;; ff_*) rc=min ;; esac; \
	    libs="$(KIT_CELLS)/lib/sky130_fd_sc_hd__$$corner.lib $(VIEWS_SRAM_LIB)"; \
	    VIEWS_LIBS="$$libs" VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_DEF) VIEWS_SPEF=$(VIEWS)/edrx_$$rc.spef \
	        VIEWS_SDC=$(VIEWS)/edrx_func.sdc VIEWS_CORNER=$$corner VIEWS_OUT=$(VIEWS_COMPARE)/flat_$$corner.tsv \
	        $(VIEWS_TIME) scripts/views_ports.tcl > $(VIEWS_COMPARE)/flat_$$corner.log 2>&1 & pids="$$pids $$!"; \
	    VIEWS_LIBS="$$libs" VIEWS_LEFS="$(TECH_LEF) $(VIEWS)/edrx.lef" VIEWS_MODEL=$(VIEWS)/edrx_$$corner.lib \
	        VIEWS_SDC=$(VIEWS)/edrx_func.sdc VIEWS_CORNER=$$corner VIEWS_OUT=$(VIEWS_COMPARE)/model_$$corner.tsv \
	        $(VIEWS_TIME) scripts/views_ports.tcl > $(VIEWS_COMPARE)/model_$$corner.log 2>&1 & pids="$$pids $$!"; \
	    VIEWS_LIBS="$$libs" VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_DEF) VIEWS_SPEF=$(VIEWS)/edrx_$$rc.spef \
	        VIEWS_SDC=constraints/edrx_func.sdc VIEWS_TREE=1 VIEWS_OUT=$(VIEWS_COMPARE)/signoff_$$corner.tsv \
	        $(VIEWS_TIME) scripts/views_ports.tcl > $(VIEWS_COMPARE)/signoff_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do \
	    wait $$pid || status=1; \
	done; \
	[ $$status = 0 ] || { echo "views-compare: a timing run failed, see the logs in $(VIEWS_COMPARE)"; exit 1; }
	python3 scripts/views_compare.py $(VIEWS_COMPARE) ss_100C_1v60 ff_n40C_1v95
