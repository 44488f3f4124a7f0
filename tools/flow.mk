# ============================================================================
# flow.mk : the tools behind each step of the build
# ============================================================================

# Synthesis: gatesyn, driven by tools/synth.tcl.
SYNTHESIS        := gatesyn tools/synth.tcl
SYNTHESIS_EFFORT ?= medium

# Layout: the OpenROAD-flow-scripts stages run on laypnr, which takes
# OpenROAD's commands. Pictures are drawn by openroad itself, which cannot
# read laypnr's databases, so the layout passes between them as DEF.
LAYOUT_EXE       := /usr/local/bin/laypnr
PICTURE_EXE      := openroad

# Simulation and equivalence, for the bench and netlist targets.
SIMULATOR        := poppy
EQUIVALENCE       := tools/equivalence.sh
EQUIVALENCE_FILES := tools/equivalence.sh tools/equivalence.yaml tools/equivalence_netlist.tcl \
                     tools/equivalence_ports.tcl

# Gate-level simulations of the scan chains and the reset.
GATE_SIM         := $(SIMULATOR) sim --threads 3
