# ---------------------------------------------------------------------------
# views.mk   Hand-off views of the routed block
# ---------------------------------------------------------------------------
# Included by the Makefile after its layout stages, whose names it uses.

$(if $(LAYOUT),,$(error views.mk: include it after the layout stages of the Makefile))

HANDOFF         := $(BUILD)/handoff
HANDOFF_STAGE   := $(notdir $(patsubst %/,%,$(dir $(LAYOUT))))
HANDOFF_RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
HANDOFF_CORNERS := ss tt ff
HANDOFF_CHECKS  := abstract $(HANDOFF_CORNERS) shift

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
CORNER_LIB_ss   := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
CORNER_LIB_tt   := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
CORNER_LIB_ff   := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
CORNER_RCX_ss   := $(HANDOFF_RCX_DIR)/rules.openrcx.sky130A.max.calibre
CORNER_RCX_tt   := $(HANDOFF_RCX_DIR)/rules.openrcx.sky130A.nom.calibre
CORNER_RCX_ff   := $(HANDOFF_RCX_DIR)/rules.openrcx.sky130A.min.calibre

HANDOFF_VIEWS   := $(addprefix $(HANDOFF)/$(DESIGN), .gds .lef .v _pg.v _func.sdc _shift.sdc \
                   $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: handoff handoff-check handoff-check-bad $(addprefix handoff-check-,$(HANDOFF_CHECKS))

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
handoff: $(HANDOFF_VIEWS)
	@for view in $^; do test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	@ls -l $^

$(BUILD)/stamps/handoff: $(LAYOUT) $(FINAL_GDS) FORCE
	$(call stamp,$@,$(LAYOUT) $(FINAL_GDS) flow/fde/views.tcl $(foreach corner,$(HANDOFF_CORNERS),$(CORNER_LIB_$(corner)) $(CORNER_RCX_$(corner))) $(FLOW_COMMON),$(PNR_VERSION) $(HANDOFF_STAGE))

# views_session CORNER, MODE: one layout session writes the views of a corner
define views_session
	@mkdir -p $(HANDOFF)
	FLOW_VIEWS_CORNER=$(1) FLOW_VIEWS_MODE=$(2) FLOW_VIEWS_STAGE=$(HANDOFF_STAGE) \
	FLOW_VIEWS_LIBS="$(CORNER_LIB_$(1)) $(SRAM_LIBS)" FLOW_VIEWS_RCX=$(CORNER_RCX_$(1)) \
	$(PNR_RUN) flow/fde/views.tcl > $(HANDOFF)/views_$(1)_$(2).log 2>&1 || { tail -30 $(HANDOFF)/views_$(1)_$(2).log; exit 1; }
endef

# the slow corner also writes the views that have no corner
$(addprefix $(HANDOFF)/$(DESIGN), _ss.lib _ss.spef .lef .v _pg.v _func.sdc) &: $(BUILD)/stamps/handoff
	$(call views_session,ss,func)

$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(BUILD)/stamps/handoff
	$(call views_session,$*,func)

$(HANDOFF)/$(DESIGN)_shift.sdc: $(HANDOFF)/$(DESIGN)_ss.spef
	$(call views_session,ss,shift)

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/stamps/handoff
	@mkdir -p $(@D)
	cp $(FINAL_GDS) $@

# ---------------------------------------------------------------------------
# Read-back checks
# ---------------------------------------------------------------------------
# Each view but the GDS is read into a fresh OpenROAD session, and the
# netlist with one corner's SPEF at a time. handoff-check-bad must fail on a
# copy whose fast model is cut in half.
HANDOFF_CHECK = VIEWS_DIR=$(1) VIEWS_PART=$(2) VIEWS_CORNERS="$(3)" \
                VIEWS_CELL_LIBS="$(foreach corner,$(3),$(CORNER_LIB_$(corner)))" VIEWS_SRAM_LIBS="$(SRAM_LIBS)" \
                openroad -no_init -exit tests/flow/check_views.tcl

handoff-check: $(addprefix handoff-check-,$(HANDOFF_CHECKS))

handoff-check-abstract: $(HANDOFF_VIEWS)
	$(call HANDOFF_CHECK,$(HANDOFF),abstract,$(HANDOFF_CORNERS))

$(addprefix handoff-check-,$(HANDOFF_CORNERS)): handoff-check-%: $(HANDOFF_VIEWS)
	$(call HANDOFF_CHECK,$(HANDOFF),functional,$*)

handoff-check-shift: $(HANDOFF_VIEWS)
	$(call HANDOFF_CHECK,$(HANDOFF),shift,ss)

handoff-check-bad: $(HANDOFF_VIEWS)
	@rm -rf $(HANDOFF)_bad
	@mkdir -p $(HANDOFF)_bad
	@for view in $(HANDOFF_VIEWS); do ln -s $$(realpath $$view) $(HANDOFF)_bad/; done
	@rm $(HANDOFF)_bad/$(DESIGN)_ff.lib
	@head -c $$(( $$(stat -c %s $(HANDOFF)/$(DESIGN)_ff.lib) / 2 )) $(HANDOFF)/$(DESIGN)_ff.lib > $(HANDOFF)_bad/$(DESIGN)_ff.lib
	@if $(call HANDOFF_CHECK,$(HANDOFF)_bad,abstract,$(HANDOFF_CORNERS)) > $(HANDOFF)_bad/check.log 2>&1; then \
	    echo "handoff-check-bad: the truncated fast model passed"; exit 1; \
	else grep -m1 -i "error\|FAIL" $(HANDOFF)_bad/check.log; \
	    echo "handoff-check-bad: the truncated fast model failed, as it must"; fi
