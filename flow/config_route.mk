# ============================================================================
# config_route.mk : clock tree, routing and finishing settings
# ============================================================================

# Included at the end of config.mk, so that its hooks replace the ones that
# config.mk names for the same steps.

# ---------------------------------------------------------------- clock tree
# The tree step builds the tree alone. cts.tcl then checks the macro clock
# pins, reads the constraints again against the built tree and repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts.tcl
export TREE_SDC_FILE          = $(PROJECT_ROOT)/constraints/edrx_func.sdc
export TREE_SCAN_TCL          = $(FLOW_SCRIPTS)/scan_free.tcl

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
export POST_DETAIL_ROUTE_TCL  = $(FLOW_SCRIPTS)/clock_balance.tcl

# Late clock branches are sped up on the routed and extracted layout
# (clock_balance.tcl), until the latest register lies within BALANCE_TARGET
# of the registers' mean at ss. The clock report allows 0.192 ns.
export BALANCE_TARGET         = 0.150
export BALANCE_RCX_RULES      = $(PLATFORM_DIR)/rcx_patterns.rules

# ---------------------------------------------------------------- finishing
# Filler cells close the rows. Metal fill is left to the chip, whose own
# east-west wires take the reserved met3 tracks after this block is placed.
export USE_FILL               = 0
