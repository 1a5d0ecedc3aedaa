# ---------------------------------------------------------------------------
# eco2_stage.mk   Metal-only stage of ECO revision 2
# ---------------------------------------------------------------------------
# Included by the top-level Makefile after eco1.mk. The stage wires spare
# cells of ECO revision 1's routed layout into the CTRL_PENDING fix.

ECO2         := $(BUILD)/eco2
ECO2_LAYOUT  := $(ECO2)/$(DESIGN).odb
ECO2_GDS     := $(ECO2)/$(DESIGN).gds
TYPICAL_LIB  := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib

ECO2_REFERENCE := $(ECO2)/reference.v

.PHONY: eco2 eco2-gds eco2-reference eco2-scan eco2-masks eco2-masks-bad

# ---------------------------------------------------------------------------
# Stage
# ---------------------------------------------------------------------------
eco2: $(ECO2_LAYOUT)

$(BUILD)/stamps/eco2: $(ECO1_LAYOUT) FORCE
	$(call stamp,$@,$(ECO1_LAYOUT) flow/fde/eco2.tcl flow/fde/eco2_patch.tcl $(SLOW_LIB) $(TYPICAL_LIB) $(FAST_LIB) $(FLOW_COMMON),$(PNR_VERSION))

$(ECO2_LAYOUT): $(BUILD)/stamps/eco2
	@mkdir -p $(@D)
	FLOW_TYPICAL_LIBS="$(TYPICAL_LIB) $(SRAM_LIBS)" $(PNR_RUN) flow/fde/eco2.tcl > $(@D)/eco2.log 2>&1 \
	    || { tail -30 $(@D)/eco2.log; exit 1; }
	@cat $(@D)/summary.txt $(@D)/spares.txt $(@D)/wires.txt

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
eco2-gds: $(ECO2_GDS)

$(BUILD)/stamps/eco2-gds: $(ECO2_LAYOUT) FORCE
	$(call stamp,$@,$(ECO2_LAYOUT) flow/fde/gds.py $(CELL_GDS) $(SRAM_GDS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),$(PYTHON_EXE))

$(ECO2_GDS): $(BUILD)/stamps/eco2-gds
	$(PYTHON_EXE) flow/fde/gds.py --def $(ECO2)/$(DESIGN).def --out $@ \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) \
	    > $(ECO2)/gds.log 2>&1 || { tail -20 $(ECO2)/gds.log; exit 1; }
	@tail -3 $(ECO2)/gds.log

# ---------------------------------------------------------------------------
# Reference and scan
# ---------------------------------------------------------------------------
# ECO revision 1's reference with the patch's gates as new cells, the
# functional reference of sign-off's equivalence check.
eco2-reference: $(ECO2_REFERENCE)

$(BUILD)/stamps/eco2-reference: $(ECO1_REFERENCE) FORCE
	$(call stamp,$@,$(ECO1_REFERENCE) flow/fde/eco2_reference.tcl flow/fde/eco2_patch.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(ECO2_REFERENCE): $(BUILD)/stamps/eco2-reference
	@mkdir -p $(@D)
	FLOW_NETLIST=$(ECO1_REFERENCE) FLOW_ECO_REFERENCE=$@ $(PNR_RUN) flow/fde/eco2_reference.tcl \
	    > $(ECO2)/reference.log 2>&1 || { tail -30 $(ECO2)/reference.log; exit 1; }
	@grep "^eco2:" $(ECO2)/reference.log

# The stage changes no flop, so ECO revision 1's chains are shifted through
# the new netlist.
eco2-scan: $(ECO2_LAYOUT)
	$(MAKE) -f tests/scan/Makefile shift NETLIST=$(ECO2)/$(DESIGN).v CHAINS=$(ECO1)/scan_chains.txt \
	    SCAN_DIR=$(ECO2)/scan

# ---------------------------------------------------------------------------
# Masks
# ---------------------------------------------------------------------------
# ECO revision 1's and ECO revision 2's GDS compared layer by layer: only
# mcon, met1, via, met2, via2 and met3 may differ. eco2-masks-bad must fail
# when met3 is left out of that list (about 5 minutes each).
ECO2_MASK_LAYERS := mcon,met1,via,met2,via2,met3

eco2-masks: $(ECO1_GDS) $(ECO2_GDS)
	$(PYTHON_EXE) flow/fde/mask_diff.py --before $(ECO1_GDS) --after $(ECO2_GDS) \
	    --may $(ECO2_MASK_LAYERS) --out $(ECO2)/masks.txt

eco2-masks-bad: $(ECO1_GDS) $(ECO2_GDS)
	@if $(PYTHON_EXE) flow/fde/mask_diff.py --before $(ECO1_GDS) --after $(ECO2_GDS) \
	    --may $(subst $(comma)met3,,$(ECO2_MASK_LAYERS)) --out $(ECO2)/masks_bad.txt; then \
	    echo "eco2-masks-bad: the comparison passed without met3 in its list"; exit 1; \
	else echo "eco2-masks-bad: failed as it must without met3 in its list"; fi
