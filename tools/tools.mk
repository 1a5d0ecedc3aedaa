# ---------------------------------------------------------------------------
# tools.mk   Synthesis and layout tool commands
# ---------------------------------------------------------------------------
# The top-level Makefile names only the variables below, so that another
# synthesis or layout tool can be dropped in here.

GATESYN ?= gatesyn
LAYPNR  ?= laypnr

# synthesis: the script reads SYNTH_* from the environment
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(GATESYN) $(SYNTH_SCRIPT)
SYNTH_VERSION  = $(shell $(GATESYN) --version 2>/dev/null | head -1)

# layout: one Tcl script a stage, OpenROAD commands throughout
PNR_RUN        = $(LAYPNR) -exit
PNR_VERSION    = $(shell $(LAYPNR) -version 2>/dev/null | head -1)
PNR_HOOKS     := tools/pnr_hooks.tcl

# pictures come from OpenROAD, which reads a DEF but not the layout tool's database
IMAGE_RUN      = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# equivalence of a layout netlist with the RTL
EQUIV_RUN     := tools/equiv.sh

# equivalence of the RTL with an earlier revision's, synthesized
EQUIV_RTL_RUN := tools/equiv_rtl.sh

# four-state simulation of a testbench
SIM4_RUN      := tools/sim4.sh
