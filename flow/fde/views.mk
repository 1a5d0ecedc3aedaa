# ---------------------------------------------------------------------------
# views.mk   Hand-off views of every revision
# ---------------------------------------------------------------------------
# Included by the Makefile after narrow.mk and the ECO includes, whose names
# it uses.
# make handoff and make handoff-check run once for each revision, with
# REVISION naming it.

$(if $(NARROWED),,$(error views.mk: include it after narrow.mk))
$(if $(ECO1_LAYOUT),,$(error views.mk: include it after eco1.mk))
$(if $(ECO2_LAYOUT),,$(error views.mk: include it after eco2_stage.mk))

HANDOFF_REVISIONS := $(DESIGN) $(DESIGN)_narrow $(DESIGN)_narrow_eco1 $(DESIGN)_narrow_eco2
HANDOFF_RCX_DIR   := $(PDK_ROOT)/sky130A/libs.tech/openlane
HANDOFF_CORNERS   := ss tt ff
HANDOFF_CHECKS    := abstract $(HANDOFF_CORNERS) shift gds

# ---------------------------------------------------------------------------
# Revisions
# ---------------------------------------------------------------------------
HANDOFF_STAGE_$(DESIGN)         := $(notdir $(patsubst %/,%,$(dir $(LAYOUT))))
HANDOFF_LAYOUT_$(DESIGN)        := $(LAYOUT)
HANDOFF_GDS_$(DESIGN)           := $(FINAL_GDS)
HANDOFF_DEF_$(DESIGN)           := $(BUILD)/final/$(DESIGN).def
HANDOFF_DIR_$(DESIGN)           := $(BUILD)/handoff

HANDOFF_STAGE_$(DESIGN)_narrow  := narrow
HANDOFF_LAYOUT_$(DESIGN)_narrow := $(NARROWED)
HANDOFF_GDS_$(DESIGN)_narrow    := $(NARROW_GDS)
HANDOFF_DEF_$(DESIGN)_narrow    := $(BUILD)/narrow/$(DESIGN).def
HANDOFF_DIR_$(DESIGN)_narrow    := $(BUILD)/handoff_narrow

HANDOFF_STAGE_$(DESIGN)_narrow_eco1  := eco1
HANDOFF_LAYOUT_$(DESIGN)_narrow_eco1 := $(ECO1_LAYOUT)
HANDOFF_GDS_$(DESIGN)_narrow_eco1    := $(ECO1_GDS)
HANDOFF_DEF_$(DESIGN)_narrow_eco1    := $(ECO1)/$(DESIGN).def
HANDOFF_DIR_$(DESIGN)_narrow_eco1    := $(BUILD)/handoff_eco1

HANDOFF_STAGE_$(DESIGN)_narrow_eco2  := eco2
HANDOFF_LAYOUT_$(DESIGN)_narrow_eco2 := $(ECO2_LAYOUT)
HANDOFF_GDS_$(DESIGN)_narrow_eco2    := $(ECO2_GDS)
HANDOFF_DEF_$(DESIGN)_narrow_eco2    := $(ECO2)/$(DESIGN).def
HANDOFF_DIR_$(DESIGN)_narrow_eco2    := $(BUILD)/handoff_eco2

REVISION        ?= $(DESIGN)
$(if $(filter $(REVISION),$(HANDOFF_REVISIONS)),,$(error views.mk: REVISION must be one of $(HANDOFF_REVISIONS)))
HANDOFF         := $(HANDOFF_DIR_$(REVISION))
HANDOFF_STAGE   := $(HANDOFF_STAGE_$(REVISION))
HANDOFF_GDS     := $(HANDOFF_GDS_$(REVISION))
HANDOFF_DEF     := $(HANDOFF_DEF_$(REVISION))
HANDOFF_STAMP   := $(BUILD)/stamps/$(notdir $(HANDOFF))

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
CORNER_LIB_ss   := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
CORNER_LIB_tt   := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
CORNER_LIB_ff   := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
CORNER_RCX_ss   := $(HANDOFF_RCX_DIR)/rules.openrcx.sky130A.max.calibre
CORNER_RCX_tt   := $(HANDOFF_RCX_DIR)/rules.openrcx.sky130A.nom.calibre
CORNER_RCX_ff   := $(HANDOFF_RCX_DIR)/rules.openrcx.sky130A.min.calibre

HANDOFF_VIEWS   := $(addprefix $(HANDOFF)/$(DESIGN), .gds .lef .v _pg.v _func.sdc _shift.sdc _pins.csv \
                   $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: handoff handoff-views integration-tables handoff-check handoff-check-views handoff-check-bad $(addprefix handoff-check-,$(HANDOFF_CHECKS))

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
handoff:
	@for revision in $(HANDOFF_REVISIONS); do $(MAKE) --no-print-directory handoff-views REVISION=$$revision || exit 1; done

handoff-views: $(HANDOFF_VIEWS)
	@for view in $^; do test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	@echo "handoff: $(REVISION) in $(HANDOFF)"
	@ls -l $^

$(HANDOFF_STAMP): $(HANDOFF_LAYOUT_$(REVISION)) $(HANDOFF_GDS) FORCE
	$(call stamp,$@,$(HANDOFF_LAYOUT_$(REVISION)) $(HANDOFF_GDS) flow/fde/views.tcl $(foreach corner,$(HANDOFF_CORNERS),$(CORNER_LIB_$(corner)) $(CORNER_RCX_$(corner))) $(FLOW_COMMON),$(PNR_VERSION) $(HANDOFF_STAGE))

# views_session CORNER, MODE: one layout session writes the views of a corner
define views_session
	@mkdir -p $(HANDOFF)
	FLOW_VIEWS_CORNER=$(1) FLOW_VIEWS_MODE=$(2) FLOW_VIEWS_STAGE=$(HANDOFF_STAGE) FLOW_VIEWS_DIR=$(HANDOFF) \
	FLOW_VIEWS_LIBS="$(CORNER_LIB_$(1)) $(SRAM_LIBS)" FLOW_VIEWS_RCX=$(CORNER_RCX_$(1)) \
	$(PNR_RUN) flow/fde/views.tcl > $(HANDOFF)/views_$(1)_$(2).log 2>&1 || { tail -30 $(HANDOFF)/views_$(1)_$(2).log; exit 1; }
endef

# the slow corner also writes the views that have no corner
$(addprefix $(HANDOFF)/$(DESIGN), _ss.lib _ss.spef .lef .v _pg.v _func.sdc) &: $(HANDOFF_STAMP)
	$(call views_session,ss,func)

$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_STAMP)
	$(call views_session,$*,func)

$(HANDOFF)/$(DESIGN)_shift.sdc: $(HANDOFF)/$(DESIGN)_ss.spef
	$(call views_session,ss,shift)

$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

# Pin coordinates come from the routed DEF, never from a table kept by hand.
$(HANDOFF)/$(DESIGN)_pins.csv: $(HANDOFF_STAMP) flow/fde/pin_table.py
	@mkdir -p $(@D)
	python3 flow/fde/pin_table.py --def $(HANDOFF_DEF) --out $@

# Outline, pin and port timing tables of the integration notes, from the
# views of every revision. RUN names the run that made the views.
integration-tables: handoff
	@test -n "$(RUN)" || { echo "integration-tables: give RUN, the run that made the views"; exit 1; }
	python3 doc/generated/integration_tables.py --run $(RUN) --out doc/generated \
	    --base $(HANDOFF_DIR_$(DESIGN)) --narrow $(HANDOFF_DIR_$(DESIGN)_narrow) --eco $(HANDOFF_DIR_$(DESIGN)_narrow_eco1) \
	    --eco2 $(HANDOFF_DIR_$(DESIGN)_narrow_eco2) \
	    $(if $(BEFORE),--before $(BEFORE) --before-run $(BEFORE_RUN))

# ---------------------------------------------------------------------------
# Read-back checks
# ---------------------------------------------------------------------------
# Each view is read into a fresh session: the abstract, the pin table and
# the models together, the netlist with one corner's SPEF at a time, and the
# GDS against the abstract and the pin table. handoff-check-bad must fail
# on copies with a truncated fast model, a pin moved off its shape and a
# truncated GDS.
HANDOFF_CHECK = VIEWS_DIR=$(1) VIEWS_PART=$(2) VIEWS_CORNERS="$(3)" \
                VIEWS_CELL_LIBS="$(foreach corner,$(3),$(CORNER_LIB_$(corner)))" VIEWS_SRAM_LIBS="$(SRAM_LIBS)" \
                openroad -no_init -exit tests/flow/check_views.tcl
HANDOFF_CHECK_GDS = $(PYTHON_EXE) tests/flow/check_gds.py --dir $(1) --design $(DESIGN)

handoff-check:
	@status=0; \
	for revision in $(HANDOFF_REVISIONS); do \
	    $(MAKE) --no-print-directory -k handoff-check-views REVISION=$$revision || status=1; \
	done; exit $$status

handoff-check-views: $(addprefix handoff-check-,$(HANDOFF_CHECKS))
	@echo "handoff-check: every view of $(REVISION) read back"

handoff-check-abstract: $(HANDOFF_VIEWS)
	$(call HANDOFF_CHECK,$(HANDOFF),abstract,$(HANDOFF_CORNERS))

$(addprefix handoff-check-,$(HANDOFF_CORNERS)): handoff-check-%: $(HANDOFF_VIEWS)
	$(call HANDOFF_CHECK,$(HANDOFF),functional,$*)

handoff-check-shift: $(HANDOFF_VIEWS)
	$(call HANDOFF_CHECK,$(HANDOFF),shift,ss)

handoff-check-gds: $(HANDOFF_VIEWS)
	$(call HANDOFF_CHECK_GDS,$(HANDOFF))

# spoil VIEW, COMMAND: a copy of the views with VIEW replaced by what
# COMMAND writes to stdout from the good one
define spoil
	@rm -rf $(HANDOFF)_bad
	@mkdir -p $(HANDOFF)_bad
	@for view in $(HANDOFF_VIEWS); do ln -s $$(realpath $$view) $(HANDOFF)_bad/; done
	@rm $(HANDOFF)_bad/$(DESIGN)$(1)
	@$(2) $(HANDOFF)/$(DESIGN)$(1) > $(HANDOFF)_bad/$(DESIGN)$(1)
endef

comma := ,
truncate_half = head -c $$(( $$(stat -c %s $(HANDOFF)/$(DESIGN)$(1)) / 2 ))

handoff-check-bad: $(HANDOFF_VIEWS)
	$(call spoil,_ff.lib,$(call truncate_half,_ff.lib))
	@if $(call HANDOFF_CHECK,$(HANDOFF)_bad,abstract,$(HANDOFF_CORNERS)) > $(HANDOFF)_bad.log 2>&1; then \
	    echo "handoff-check-bad: the truncated fast model passed"; exit 1; \
	else grep -m1 -i "error\|FAIL" $(HANDOFF)_bad.log; \
	    echo "handoff-check-bad: the truncated fast model failed, as it must"; fi
	$(call spoil,_pins.csv,awk -F$(comma) -v OFS=$(comma) '$$1 == "bit_data" { $$5 += 5 } { print }')
	@if $(call HANDOFF_CHECK,$(HANDOFF)_bad,abstract,$(HANDOFF_CORNERS)) > $(HANDOFF)_bad.log 2>&1; then \
	    echo "handoff-check-bad: the pin table with bit_data 5 um off passed"; exit 1; \
	else grep -m1 "FAIL" $(HANDOFF)_bad.log; \
	    echo "handoff-check-bad: the pin table with bit_data 5 um off failed, as it must"; fi
	$(call spoil,.gds,$(call truncate_half,.gds))
	@if $(call HANDOFF_CHECK_GDS,$(HANDOFF)_bad) > $(HANDOFF)_bad.log 2>&1; then \
	    echo "handoff-check-bad: the truncated GDS passed"; exit 1; \
	else tail -1 $(HANDOFF)_bad.log; \
	    echo "handoff-check-bad: the truncated GDS failed, as it must"; fi
