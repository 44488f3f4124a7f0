# ============================================================================
# config_route.mk : clock tree, routing and finishing settings
# ============================================================================

# Included at the end of config.mk, so that its hooks replace the ones that
# config.mk names for the same steps.

# ---------------------------------------------------------------- clock tree
# Two trees. The default (CLOCK_TREE = builder) is release 1.3.1's: the
# tree step builds the tree, and cts.tcl places the macro clock gates,
# balances the register gates, reads the constraints again and repairs.
# CLOCK_TREE = designed builds the clk tree of the plan's clock
# distribution section, which is not yet closed (run record Clock
# distribution).
CLOCK_TREE ?= builder
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE          = $(PROJECT_ROOT)/constraints/edrx_func.sdc
export TREE_SCAN_TCL          = $(FLOW_SCRIPTS)/scan_free.tcl

ifeq ($(CLOCK_TREE),designed)
# clock_tree.tcl builds the clk tree from the sink map before the tree step
# (plan, clock distribution): a root beside the clk pin, trunk stages of at
# most CLOCK_TRUNK_STAGE um, a top tree of halvings with inverters at the
# levels of CLOCK_TREE_DRIVEN, taps over 2^CLOCK_TAP_LEVELS regions, the
# gate level (gate copies, matched cells, SRAM gates) and one leaf level.
# Top-tree nets keep CLOCK_TOP_SPACING times the spacing. The tree step
# builds only the pclk tree. cts_designed.tcl sizes the designed levels
# towards the register mean, reads the constraints again and repairs.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_tree.tcl
export CLOCK_TAP_LEVELS       = 5
export CLOCK_TREE_DRIVEN      = 0 1 2 3 5
export CLOCK_STAGE_CELL       = sky130_fd_sc_hd__clkinv_16
export CLOCK_TRUNK_STAGE      = 900
export CLOCK_TAP_CELL         = sky130_fd_sc_hd__clkinv_16
export CLOCK_TAP_LOADS        = 28
# Load cells beyond the most taps of any node, resized to equal node loads
export CLOCK_TAP_SPARE_LOADS  = 2
export CLOCK_ROOT_CELL        = sky130_fd_sc_hd__clkinv_4
export CLOCK_GATE_LEAVES      = 3
export CLOCK_GATE_SPAN        = 260
export CLOCK_LEAF_SINKS       = 24
export CLOCK_LEAF_SPAN        = 120
export CLOCK_TOP_SPACING      = 2
export CTS_ARGS               = -clk_nets pclk -sink_clustering_enable -apply_ndr none
export CLOCK_REPORT_TCL       = $(FLOW_SCRIPTS)/clock_report.tcl
export CLOCK_SIZES_TCL        = $(FLOW_SCRIPTS)/clock_sizes.tcl
export CLOCK_SIZE_FAST_LIMIT  = 0.08
# Sign-off holds register clock pins to 150 ps at tt, about 0.23 ns at ss.
export CLOCK_SINK_SLEW        = 0.20
export CLOCK_STAGE_SLEW       = 0.35
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_designed.tcl
else
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/macro_gates.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts.tcl
endif

# ---------------------------------------------------------------- repair
# Margins cover the step from the flow's wire estimates to the extracted
# parasitics of sign-off (corner rules about 11% from nominal).
export SETUP_SLACK_MARGIN     = 0.25
export HOLD_SLACK_MARGIN      = 0.10

# ---------------------------------------------------------------- global route
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/route.tcl

# route.tcl repairs antennas with a margin after global routing, in place
# of the step's own repair without one.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# ---------------------------------------------------------------- detailed route
# The detailed router may leave the global guides' layers, so a hook of the
# tools holds the clock trunks to met3 and met4 before each detailed route.
export PRE_DETAIL_ROUTE_TCL   = $(PROJECT_ROOT)/tools/trunk_routing.tcl

ifeq ($(CLOCK_TREE),designed)
# The routed and extracted layout is trimmed (clock_trim.tcl): tap-level
# cells of every region, and gate-level and leaf cells whose sinks lie more
# than CLOCK_TRIM_WINDOW ns from the registers' mean at ss, are resized up
# or down, and hold is repaired again where it falls below CLOCK_TRIM_HOLD.
# The trim works on extracted parasitics, so it keeps only the margin to the
# sign-off's corner rules. At the flow's 0.10 ns it added 1,919 hold
# buffers to a layout whose hold slack was 0.092 ns at ff before the trim.
# The clock report allows 0.192 ns.
export CLOCK_TRIM_WINDOW      = 0.05
export CLOCK_TRIM_HOLD        = 0.05
export POST_DETAIL_ROUTE_TCL  = $(FLOW_SCRIPTS)/clock_trim.tcl
else
# Late clock branches are sped up on the routed and extracted layout
# (clock_balance.tcl), until the latest register lies within BALANCE_TARGET
# of the registers' mean at ss. The clock report allows 0.192 ns. Routing a
# pass's changes moves the latest sink by up to 0.06 ns either way (a
# fourth pass took it from +0.153 to +0.211 ns), so the passes stop 0.032 ns
# inside the bound rather than chase 0.150 ns.
export BALANCE_TARGET         = 0.160
export POST_DETAIL_ROUTE_TCL  = $(FLOW_SCRIPTS)/clock_balance.tcl
endif
export BALANCE_RCX_RULES      = $(PLATFORM_DIR)/rcx_patterns.rules

# ---------------------------------------------------------------- finishing
# Filler cells close the rows. Metal fill is left to the chip, whose own
# east-west wires take the reserved met3 tracks after this block is placed.
export USE_FILL               = 0
