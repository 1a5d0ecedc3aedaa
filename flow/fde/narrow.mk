# ---------------------------------------------------------------------------
# narrow.mk   Stage, GDS and checks of the narrowed revision
# ---------------------------------------------------------------------------
# Included by the top-level Makefile after its layout targets. The narrowed
# layout is made from the repaired base layout, which is never rebuilt here.

NARROWED   := $(BUILD)/narrow/$(DESIGN).odb
NARROW_GDS := $(BUILD)/narrow/$(DESIGN).gds

.PHONY: narrow narrow-gds narrow-check narrow-check-bad

# ---------------------------------------------------------------------------
# Stage
# ---------------------------------------------------------------------------
narrow: $(NARROWED)

$(BUILD)/stamps/narrow: $(LAYOUT) FORCE
	$(call stamp,$@,$(LAYOUT) flow/fde/narrow.tcl flow/fde/pdn.tcl flow/fde/corners.tcl $(FAST_LIB) $(FLOW_COMMON),$(PNR_VERSION))

$(NARROWED): $(BUILD)/stamps/narrow
	@mkdir -p $(@D)
	$(PNR_RUN) flow/fde/narrow.tcl > $(@D)/narrow.log 2>&1 || { tail -30 $(@D)/narrow.log; exit 1; }
	@cat $(@D)/summary.txt

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
narrow-gds: $(NARROW_GDS)

$(BUILD)/stamps/narrow-gds: $(NARROWED) FORCE
	$(call stamp,$@,$(NARROWED) flow/fde/gds.py $(CELL_GDS) $(SRAM_GDS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),$(PYTHON_EXE))

$(NARROW_GDS): $(BUILD)/stamps/narrow-gds
	$(PYTHON_EXE) flow/fde/gds.py --def $(BUILD)/narrow/$(DESIGN).def --out $@ \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) \
	    > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -3 $(@D)/gds.log

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# What sign-off does not measure: cells moved or added, SRAMs and pins
# against the base, the outline and the utilization. narrow-check-bad must
# see the check fail on a moved SRAM and clock pin, and on a missing base.
NARROW_BASE  = $(BUILD)/final/$(DESIGN).def
NARROW_CHECK = FLOW_CHECK_DEF=$(BUILD)/narrow/$(DESIGN).def FLOW_CHECK_SYNTH=$(NETLIST) FLOW_HOOKS= \
               openroad -no_init -exit tests/flow/check_narrow.tcl

narrow-check: $(NARROWED)
	FLOW_CHECK_BASE=$(NARROW_BASE) $(NARROW_CHECK)

narrow-check-bad: $(NARROWED)
	@if FLOW_CHECK_BASE=$(NARROW_BASE) FLOW_CHECK_EDIT=tests/cases/narrow_moved_sram.tcl $(NARROW_CHECK) > $(BUILD)/narrow/check_bad.log 2>&1; then \
	    echo "narrow-check-bad: the spoiled layout passed"; exit 1; \
	else grep "^FAIL" $(BUILD)/narrow/check_bad.log; \
	    echo "narrow-check-bad: the spoiled layout failed, as it must"; fi
	@if FLOW_CHECK_BASE=$(BUILD)/narrow/missing.def $(NARROW_CHECK) > $(BUILD)/narrow/check_missing.log 2>&1; then \
	    echo "narrow-check-bad: the check passed without its base"; exit 1; \
	else tail -1 $(BUILD)/narrow/check_missing.log; \
	    echo "narrow-check-bad: the check failed without its base, as it must"; fi
