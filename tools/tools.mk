# Tool commands, included by the Makefile

# Synthesis: gatesyn on tools/synth.tcl, which reads its inputs from the environment
SYNTH_THREADS := 8
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = gatesyn $(SYNTH_SCRIPT)
SYNTH_TOOL_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)

# Layout: laypnr runs the OpenROAD scripts of flow/, one stage a call, with its commands in the
# hook procs of flow/load.tcl
LAYOUT = laypnr -exit
LAYOUT_TOOL_VERSION := $(shell laypnr -version 2>/dev/null | head -n 1)
LAYOUT_HOOKS := tools/layout_hooks.tcl
ECO_HOOKS := tools/eco_hooks.tcl

# OpenROAD reads the DEF files for the checks and pictures, since it cannot read the layout
# tool's database
OPENROAD = openroad -no_init -exit
PICTURE = QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -exit

# KLayout streams the GDS
KLAYOUT = klayout -zz

TCLSH = tclsh

SIGNOFF = signoff
