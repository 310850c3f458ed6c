# Tool commands of the flow

ifndef TOOLS_DIR
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
endif

# Simulation
SIM ?= poppy sim
SIM_THREADS ?= 1

# Synthesis: runs tools/synth.tcl, which reads its settings from the environment
SYNTH ?= gatesyn
SYNTH_SCRIPT ?= $(TOOLS_DIR)/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route: takes OpenROAD Tcl scripts and reads its own databases
PNR ?= laypnr
PNR_RUN = $(PNR) -exit

# Pictures and DEF reading for other tools: OpenROAD itself
VIEWER ?= openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit

# Equivalence
EQUIV ?= eqcheck

# Synthesis of a metal-only patch onto the spare cell types
SPARES_SYNTH_SCRIPT ?= $(TOOLS_DIR)/synth_spares.tcl
SPARES_SYNTH_RUN = $(SYNTH) $(SPARES_SYNTH_SCRIPT)
