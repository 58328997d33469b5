# Tool commands

# Synthesis: $(SYNTH) TOP SOURCES SDC OUT [BLOCK_LIB]
# The script pins four threads, so that netlists repeat from run to run.
SYNTH ?= gatesyn tools/synth.tcl
SYNTH_REFERENCE ?= gatesyn ref

# Place and route, in OpenROAD's commands and variables
PNR ?= laypnr
PNR_FLAGS ?= -no_init -no_splash -exit
PNR_HOOKS ?= tools/pnr_hooks.tcl
export PNR_HOOKS
OPENROAD_EXE ?= /usr/local/bin/laypnr

# Simulation
SIM ?= poppy sim
VERILATE ?= poppy verilate

# Equivalence: $(EQUIV) DESIGN_JSON NETLIST [STAGES] [NAME]
# Only exit 0 is a pass.
EQUIV ?= tclsh tools/eqcheck.tcl
EQUIV_CHECKER ?= eqcheck

# Synthesis with units kept apart, for their areas:
# $(SYNTH_UNITS) TOP SOURCES SDC OUT [UNIT...]
SYNTH_UNITS ?= gatesyn tools/synth_units.tcl
