# ============================================================================
# config.mk : layout flow settings for the edrx block
# ============================================================================

FLOW_SCRIPTS                          := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT                          := $(abspath $(FLOW_SCRIPTS)/..)
BUILD_ROOT                            := $(PROJECT_ROOT)/build
KIT_MACROS                            := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_CELLS                             := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM                                  := sky130_sram_1kbyte_1rw1r_32x256_8

# ---------------------------------------------------------------- design
export DESIGN_NAME                    = edrx
export DESIGN_NICKNAME                = edrx
export PLATFORM                       = sky130hd

export SYNTH_NETLIST_FILES            = $(BUILD_ROOT)/synth/edrx.v
export SDC_FILE                       = $(PROJECT_ROOT)/constraints/edrx_func.sdc

# ---------------------------------------------------------------- macros
# Run-time copies of the SRAM views (0.07 ns slew limit on every input pin
# in place of the kit's 0.04 ns on some, antenna gate area on every input),
# made from the kit by scripts/sram_views.tcl.
export ADDITIONAL_LEFS                = $(BUILD_ROOT)/kit/$(SRAM).lef
export ADDITIONAL_LIBS                = $(BUILD_ROOT)/kit/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS                 = $(KIT_MACROS)/gds/$(SRAM).gds

# ---------------------------------------------------------------- corners
export CORNERS                        = slow fast
export SLOW_LIB_FILES                 = $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES                 = $(KIT_CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------- synthesis
export POST_SYNTH_TCL                 = $(FLOW_SCRIPTS)/scan_free.tcl

# ---------------------------------------------------------------- floorplan
# outline.tcl works the outline out from the netlist (55% of cells as scan
# flip-flops and macros over the core, die 1.6:1). DIE_AREA and CORE_AREA
# given here freeze it.
export PRE_FLOORPLAN_TCL              = $(FLOW_SCRIPTS)/outline.tcl

# Outline frozen at RTL freeze, as computed from its netlist (85,683 cells)
export DIE_AREA                       = 0.00 0.00 3100.40 1942.08
export CORE_AREA                      = 10.12 10.88 3090.28 1931.20
export FASTROUTE_TCL                  = $(FLOW_SCRIPTS)/rules.tcl
export FOOTPRINT_TCL                  = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL             = $(FLOW_SCRIPTS)/scan_swap.tcl
export REMOVE_ABC_BUFFERS             = 0

export MACRO_PLACEMENT_TCL            = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO               = 10 10
export TAPCELL_TCL                    = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL                        = $(FLOW_SCRIPTS)/pdn.tcl

# ---------------------------------------------------------------- placement
export PLACE_DENSITY                  = 0.55
export GPL_TIMING_DRIVEN              = 1
export GPL_ROUTABILITY_DRIVEN         = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL   = $(FLOW_SCRIPTS)/rules.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL           = $(FLOW_SCRIPTS)/rules.tcl
export RULES_TCL                      = $(FLOW_SCRIPTS)/rules.tcl
export PRE_RESIZE_TCL                 = $(FLOW_SCRIPTS)/sram_drivers.tcl
export SRAM_PINS_TCL                  = $(FLOW_SCRIPTS)/sram_pins.tcl
export POST_RESIZE_TCL                = $(FLOW_SCRIPTS)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL           = $(FLOW_SCRIPTS)/place_spares.tcl
export POST_DETAIL_PLACE_TCL          = $(FLOW_SCRIPTS)/place_report.tcl

# ---------------------------------------------------------------- later stages
export PRE_GLOBAL_ROUTE_TCL           = $(FLOW_SCRIPTS)/rules.tcl

# ---------------------------------------------------------------- routing
# Signals on met1 to met4, clock trunks on met3 and met4, met5 for power.
export MIN_ROUTING_LAYER              = met1
export MAX_ROUTING_LAYER              = met4
export MIN_CLK_ROUTING_LAYER          = met3

# ---------------------------------------------------------------- clock tree and routing
-include $(FLOW_SCRIPTS)/config_route.mk
