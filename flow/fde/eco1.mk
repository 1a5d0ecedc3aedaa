# ---------------------------------------------------------------------------
# eco1.mk   ECO revision 1: CTRL.BIT_INVERT on the narrowed layout
# ---------------------------------------------------------------------------
# Included by the top-level Makefile after narrow.mk. The frozen RTL stays as
# it is. The patches in eco/ are applied to a copy of the RTL, model,
# testbench and cases, the copy is synthesized with the project's synthesis
# script, and the ECO stage puts the changed registers' cones into the
# narrowed revision's routed database.

ECO1         := $(BUILD)/eco1
ECO1_SRC     := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_NETLIST := $(ECO1)/synth/$(DESIGN).v
ECO1_CONES   := $(ECO1)/cones.tcl
ECO1_LAYOUT  := $(ECO1)/$(DESIGN).odb
ECO1_GDS     := $(ECO1)/$(DESIGN).gds
ECO1_REFERENCE := $(ECO1)/reference.v
ECO1_TREE    := rtl model tb tests/cases design.json

.PHONY: eco1-src eco1-synth eco1 eco1-gds eco1-reference eco1-scan eco1-function eco1-moved

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------
# The copy's design.json names the copy's files, so that sign-off reads the
# patched RTL and testbench.
eco1-src: $(ECO1_SRC)/design.json

$(BUILD)/stamps/eco1-src: FORCE
	$(call stamp,$@,$(ECO1_PATCHES) $(shell find $(ECO1_TREE) -type f | sort),)

$(ECO1_SRC)/design.json: $(BUILD)/stamps/eco1-src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl model tb design.json $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	d["files"] = [p + f for f in d["files"]]; \
	d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	d["bench"]["data"] = [p + f for f in d["bench"]["data"]]; \
	d["model"] = p + d["model"]; \
	json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO1_SRC)/design.json $(ECO1_SRC)

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(sort $(wildcard rtl/*.v)))

eco1-synth: $(ECO1_NETLIST)

# The operators are built as in the base's synthesis (its choices file), so
# that the unchanged logic comes out as in the start layout and the
# equivalence proof of the ECO netlist against this one can decide.
ECO1_LIKE := $(BUILD)/synth/choices.txt

$(ECO1_LIKE): $(NETLIST)

$(BUILD)/stamps/eco1-synth: $(ECO1_SRC)/design.json $(ECO1_LIKE) FORCE
	$(call stamp,$@,$(ECO1_RTL) $(ECO1_LIKE) $(SYNTH_SCRIPT) $(SDC_ALL) $(SLOW_LIB) $(SRAM_LIBS) $(TECH_LEF) $(CELL_LEF),$(NP_TAPS) $(SYNTH_VERSION))

$(ECO1_NETLIST): $(BUILD)/stamps/eco1-synth | views
	@mkdir -p $(@D)
	SYNTH_RTL="$(ECO1_RTL)" SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	SYNTH_SDC=$(SDC_FUNC) SYNTH_OUT=$(@D) SYNTH_DONT_USE="$(DONT_USE)" SYNTH_LIKE=$(ECO1_LIKE) \
	NP_TAPS=$(NP_TAPS) SYNTH_THREADS=$(THREADS) \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# ---------------------------------------------------------------------------
# Cones of the changed registers
# ---------------------------------------------------------------------------
# Each changed or new register, and the register of the start that it stands
# beside and shares clock, reset and scan enable with. The readback bit, the
# held bit and the core's copy of BIT_INVERT are new; the bit pipeline's
# first data stage takes the inversion, and the AHB read data register reads
# CTRL bit 3.
ECO1_CHANGED := \
    u_ahb.u_regs.ctrl_q[3]=u_ahb.u_regs.ctrl_q[2] \
    u_ahb.u_ctrl.held_q[3]=u_ahb.u_ctrl.held_q[2] \
    u_ahb.u_ctrl.copy_q[3]=u_ahb.u_ctrl.copy_q[2] \
    u_bit_pipe.stage_q[0][1]=u_bit_pipe.stage_q[0][1] \
    u_ahb.u_slave.hrdata_q[3]=u_ahb.u_slave.hrdata_q[3]

$(ECO1_CONES): $(ECO1_NETLIST) flow/fde/eco_cones.py $(SRAM_LEFS)
	python3 flow/fde/eco_cones.py --netlist $(ECO1_NETLIST) --lef $(CELL_LEF) $(SRAM_LEFS) \
	    --out $@ --changed $(foreach item,$(ECO1_CHANGED),'$(item)')

# ---------------------------------------------------------------------------
# Stage
# ---------------------------------------------------------------------------
eco1: $(ECO1_LAYOUT)

$(BUILD)/stamps/eco1: $(NARROWED) $(ECO1_CONES) FORCE
	$(call stamp,$@,$(NARROWED) $(ECO1_CONES) $(BUILD)/place/scan_chains.txt flow/fde/eco1.tcl flow/fde/eco_edit.tcl flow/fde/channel_path.tcl flow/fde/corners.tcl $(FAST_LIB) $(FLOW_COMMON),$(PNR_VERSION))

$(ECO1_LAYOUT): $(BUILD)/stamps/eco1
	@mkdir -p $(@D)
	FLOW_ECO_CONES=$(ECO1_CONES) $(PNR_RUN) flow/fde/eco1.tcl > $(@D)/eco1.log 2>&1 || { tail -30 $(@D)/eco1.log; exit 1; }
	@cat $(@D)/summary.txt

eco1-gds: $(ECO1_GDS)

$(BUILD)/stamps/eco1-gds: $(ECO1_LAYOUT) FORCE
	$(call stamp,$@,$(ECO1_LAYOUT) flow/fde/gds.py $(CELL_GDS) $(SRAM_GDS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),$(PYTHON_EXE))

$(ECO1_GDS): $(BUILD)/stamps/eco1-gds
	$(PYTHON_EXE) flow/fde/gds.py --def $(ECO1)/$(DESIGN).def --out $@ \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) \
	    > $(ECO1)/gds.log 2>&1 || { tail -20 $(ECO1)/gds.log; exit 1; }
	@tail -3 $(ECO1)/gds.log

# The base's synthesized netlist with the same cones, the functional
# reference of sign-off's equivalence check. Against the patched copy's own
# netlist that check left 112 registers of the FFT multipliers undecided,
# whose operators synthesis builds anew, also when told to build them as
# the base did. The rtl check still compares the layout with the patched RTL.
eco1-reference: $(ECO1_REFERENCE)

$(BUILD)/stamps/eco1-reference: $(NETLIST) $(ECO1_CONES) FORCE
	$(call stamp,$@,$(NETLIST) $(ECO1_CONES) flow/fde/eco1_reference.tcl flow/fde/eco_edit.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(ECO1_REFERENCE): $(BUILD)/stamps/eco1-reference
	@mkdir -p $(@D)
	FLOW_ECO_CONES=$(ECO1_CONES) FLOW_ECO_REFERENCE=$@ $(PNR_RUN) flow/fde/eco1_reference.tcl \
	    > $(ECO1)/reference.log 2>&1 || { tail -30 $(ECO1)/reference.log; exit 1; }
	@grep "^eco1:" $(ECO1)/reference.log

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# shift through every chain of the ECO netlist, with the new flops in place
eco1-scan: $(ECO1_LAYOUT)
	$(MAKE) -f tests/scan/Makefile shift NETLIST=$(ECO1)/$(DESIGN).v CHAINS=$(ECO1)/scan_chains.txt \
	    SCAN_DIR=$(ECO1)/scan

# the function checks of the patched copy, as CI runs them
eco1-function: eco1-src
	signoff run signoff/$(DESIGN)_narrow_eco1.toml --only lock,design,bench -j 8 --out build/signoff/eco1_function

# Cells moved or added against the base, counted both ways for the record:
# sign-off's frozen figures with the base as the start, and the narrowed
# revision's own check run on the ECO layout. They are figures and not
# checks, since the narrowed revision has already moved many cells of the
# base. The target fails only when a figure is missing.
eco1-moved: $(ECO1_GDS)
	-signoff run signoff/$(DESIGN)_narrow_eco1.toml -D build=$(BUILD) -D start=$(NARROW_BASE) \
	    --only frozen -v -j 4 --out build/signoff/eco1_vs_base > $(ECO1)/moved_signoff.log 2>&1
	-FLOW_CHECK_BASE=$(NARROW_BASE) FLOW_CHECK_DEF=$(ECO1)/$(DESIGN).def FLOW_CHECK_SYNTH=$(NETLIST) \
	    FLOW_HOOKS= openroad -no_init -exit tests/flow/check_narrow.tcl > $(ECO1)/moved_check.log 2>&1
	python3 -c 'import json, sys; \
	figures = json.load(open(sys.argv[1]))["figures"]; \
	names = ["cells_moved", "cells_added", "cells_removed", "cells_resized"]; \
	missing = [n for n in names if n not in figures]; \
	print("sign-off, against the base: " + ", ".join("%s %s" % (n, figures[n]) for n in names if n in figures)); \
	sys.exit("eco1-moved: missing " + " ".join(missing) if missing else 0)' build/signoff/eco1_vs_base/report.json
	@grep -h "moved and .* added of" $(ECO1)/moved_check.log || { echo "eco1-moved: no count in moved_check.log"; exit 1; }
