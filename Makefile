# ---------------------------------------------------------------------------
# Makefile   Synthesis and layout of the fde block
# ---------------------------------------------------------------------------
# A stage is redone when the content of one of its inputs changes: each
# stage hashes its inputs into a stamp file that is rewritten only when the
# hash differs, and its outputs depend on that stamp.

DESIGN    := fde
BUILD     := build/$(DESIGN)
NP_TAPS   ?= 1
THREADS   ?= 4
RTL       := $(sort $(wildcard rtl/*.v)) $(RTL_EXTRA)

include tools/tools.mk

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB     := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB     := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS        := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
DONT_USE     := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# run-time copies of the SRAM views (typical only)
VIEWS      := $(BUILD)/views
SRAM_LIBS  := $(foreach m,$(SRAMS),$(VIEWS)/$(m).lib)
SRAM_LEFS  := $(foreach m,$(SRAMS),$(VIEWS)/$(m).lef)

SDC_FUNC   := constraints/fde_func.sdc
SDC_ALL    := $(wildcard constraints/*.sdc)

NETLIST    := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN  := $(BUILD)/floorplan/$(DESIGN).odb
PLACED     := $(BUILD)/place/$(DESIGN).odb
CLOCKED    := $(BUILD)/clock/$(DESIGN).odb
ROUTED     := $(BUILD)/route/$(DESIGN).odb
REPAIRED   := $(BUILD)/eco/$(DESIGN).odb
LAYOUT     := $(REPAIRED)
FINAL_GDS  := $(BUILD)/final/$(DESIGN).gds

FLOW_COMMON := flow/fde/setup.tcl $(PNR_HOOKS) tools/tools.mk $(SDC_ALL) $(SRAM_LIBS) $(SRAM_LEFS)

export FLOW_BUILD        := $(BUILD)
export FLOW_PLATFORM_DIR := $(PLATFORM_DIR)
export FLOW_TECH_LEF     := $(TECH_LEF)
export FLOW_CELL_LEF     := $(CELL_LEF)
export FLOW_MACRO_LEFS   := $(SRAM_LEFS)
export FLOW_SLOW_LIBS    := $(SLOW_LIB) $(SRAM_LIBS)
export FLOW_FAST_LIBS    := $(FAST_LIB) $(SRAM_LIBS)
export FLOW_SDC          := $(SDC_FUNC)
export FLOW_NETLIST      := $(NETLIST)
export FLOW_THREADS      := $(THREADS)
export FLOW_HOOKS        := $(PNR_HOOKS)

.PHONY: all views synth floorplan place clock route eco gds image image-final image-pipes spare-table area-classes area-classes-bad check check-bad equiv equiv-narrow equiv-rtl equiv-rtl-bad bench cases noise-variance scan check-stage-bad xprop ci scan-final signoff clean FORCE
all: place

# stamp NAME, FILES, WORDS: hash the files' content and the words
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

# ---------------------------------------------------------------------------
# SRAM views
# ---------------------------------------------------------------------------
# The Liberty copy drops the 0.04 ns transition limit of the address and
# mask pins, which stops slew repair; the SDC holds them instead. The LEF
# copy gives every input pin a gate area, so that antenna repair sees them.
views: $(SRAM_LIBS) $(SRAM_LEFS)

$(VIEWS)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/^ *max_transition *: *0\.04 *;/d' $< > $@

$(VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth: $(NETLIST)

# The SRAM views are written before the stamp hashes them. Hashed while
# missing, they read as changed once written, and synthesis ran twice.
$(BUILD)/stamps/synth: $(SRAM_LIBS) $(SRAM_LEFS) FORCE
	$(call stamp,$@,$(RTL) $(SYNTH_SCRIPT) $(SDC_ALL) $(SLOW_LIB) $(SRAM_LIBS) $(TECH_LEF) $(CELL_LEF),$(NP_TAPS) $(SYNTH_VERSION) $(RTL))

$(NETLIST): $(BUILD)/stamps/synth | views
	@mkdir -p $(BUILD)/synth
	SYNTH_RTL="$(RTL)" SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	SYNTH_SDC=$(SDC_FUNC) SYNTH_OUT=$(BUILD)/synth SYNTH_DONT_USE="$(DONT_USE)" \
	NP_TAPS=$(NP_TAPS) SYNTH_THREADS=$(THREADS) \
	$(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@cat $(BUILD)/synth/cells_by_unit.txt

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
floorplan: $(FLOORPLAN)

$(BUILD)/stamps/floorplan: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) flow/fde/floorplan.tcl flow/fde/pdn.tcl $(FLOW_COMMON),$(PNR_VERSION) $(FLOW_CORE_WIDTH) $(FLOW_CORE_HEIGHT))

$(FLOORPLAN): $(BUILD)/stamps/floorplan
	@mkdir -p $(@D)
	$(PNR_RUN) flow/fde/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -30 $(@D)/floorplan.log; exit 1; }

place: $(PLACED)

$(BUILD)/stamps/place: $(FLOORPLAN) FORCE
	$(call stamp,$@,$(FLOORPLAN) flow/fde/place.tcl flow/fde/bit_pipes.tcl flow/fde/spares.tcl flow/fde/channel_path.tcl flow/fde/scan_replace.tcl flow/fde/scan_stitch.tcl flow/fde/checks.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(PLACED): $(BUILD)/stamps/place
	@mkdir -p $(@D)
	$(PNR_RUN) flow/fde/place.tcl > $(@D)/place.log 2>&1 || { tail -30 $(@D)/place.log; exit 1; }
	@cat $(@D)/summary.txt

clock: $(CLOCKED)

$(BUILD)/stamps/clock: $(PLACED) FORCE
	$(call stamp,$@,$(PLACED) flow/fde/clock.tcl flow/fde/corners.tcl $(FAST_LIB) $(FLOW_COMMON),$(PNR_VERSION))

$(CLOCKED): $(BUILD)/stamps/clock
	@mkdir -p $(@D)
	$(PNR_RUN) flow/fde/clock.tcl > $(@D)/clock.log 2>&1 || { tail -30 $(@D)/clock.log; exit 1; }
	@cat $(@D)/summary.txt

route: $(ROUTED)

$(BUILD)/stamps/route: $(CLOCKED) FORCE
	$(call stamp,$@,$(CLOCKED) flow/fde/route.tcl flow/fde/corners.tcl $(FAST_LIB) $(FLOW_COMMON),$(PNR_VERSION))

$(ROUTED): $(BUILD)/stamps/route
	@mkdir -p $(@D)
	$(PNR_RUN) flow/fde/route.tcl > $(@D)/route.log 2>&1 || { tail -30 $(@D)/route.log; exit 1; }
	@cat $(@D)/summary.txt

# Last repairs of limits on the extracted routes, with the touched nets
# routed again (record 13). LAYOUT, the repaired layout, feeds the GDS, the
# narrowed revision and the hand-off views.

eco: $(REPAIRED)

$(BUILD)/stamps/eco: $(ROUTED) FORCE
	$(call stamp,$@,$(ROUTED) flow/fde/eco.tcl flow/fde/corners.tcl $(FAST_LIB) $(RCX_MAX) $(FLOW_COMMON),$(PNR_VERSION))

$(REPAIRED): $(BUILD)/stamps/eco
	@mkdir -p $(@D)
	$(PNR_RUN) flow/fde/eco.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }
	@cat $(@D)/summary.txt

# GDS of the routed layout: the kit's cells and the SRAMs merged by KLayout
gds: $(FINAL_GDS)

CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

$(BUILD)/stamps/gds: $(LAYOUT) FORCE
	$(call stamp,$@,$(LAYOUT) flow/fde/gds.py $(CELL_GDS) $(SRAM_GDS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),$(PYTHON_EXE))

$(FINAL_GDS): $(BUILD)/stamps/gds
	@mkdir -p $(@D)
	cp $(basename $(LAYOUT)).def $(@D)/$(DESIGN).def
	cp $(basename $(LAYOUT)).v $(@D)/$(DESIGN).v
	$(PYTHON_EXE) flow/fde/gds.py --def $(@D)/$(DESIGN).def --out $@ \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) \
	    > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -3 $(@D)/gds.log

# ---------------------------------------------------------------------------
# Clock arrival
# ---------------------------------------------------------------------------
# Arrival and skew of clk at every register and SRAM clock pin, on the tree's
# layout; arrival-bad must fail on a window narrower than the tree's spread.
# On the routed layout: ARRIVAL_DEF=$(BUILD)/final/$(DESIGN).def and
# ARRIVAL_RCX=$(RCX_MAX), extracted with the kit's slow rules. The bit
# pipelines' registers are listed one by one.
RCX_MAX        := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
ARRIVAL_DEF    ?= $(BUILD)/clock/$(DESIGN).def
ARRIVAL_RCX    ?=
ARRIVAL_SHOW   ?= u_bit_pipe.stage_q* u_bit_valid_pipe.stage_q*
ARRIVAL_RUN     = FLOW_HOOKS= ARRIVAL_DEF=$(ARRIVAL_DEF) ARRIVAL_RCX=$(ARRIVAL_RCX) ARRIVAL_SHOW="$(ARRIVAL_SHOW)" \
                  openroad -no_init -exit tests/flow/clock_arrival.tcl

arrival: $(CLOCKED)
	$(ARRIVAL_RUN)

arrival-bad: $(CLOCKED)
	@if ARRIVAL_WINDOW="2.9 3.0" $(ARRIVAL_RUN); then \
	    echo "arrival-bad: the 2.9 to 3.0 ns window passed"; exit 1; \
	else echo "arrival-bad: the 2.9 to 3.0 ns window failed, as it must"; fi

# ---------------------------------------------------------------------------
# Area by origin
# ---------------------------------------------------------------------------
# Standard-cell area of every stage's database against the synthesized
# netlist, split by the step that added or changed the cells. The target
# reads the build as it stands and builds nothing, so a missing stage fails.
AREA_STAGES := floorplan place clock route eco
AREA_RUN     = FLOW_AREA_STAGE=$(1) $(PNR_RUN) flow/fde/area_classes.tcl > $(BUILD)/area_$(1).log 2>&1

area-classes:
	@for stage in $(AREA_STAGES); do \
	    $(call AREA_RUN,$$stage) || { tail -5 $(BUILD)/area_$$stage.log; exit 1; }; \
	    sed -n '/^area classes of stage/,$$p' $(BUILD)/area_$$stage.log; echo; \
	done

# a stage without a database must fail
area-classes-bad:
	@if $(call AREA_RUN,missing); then \
	    echo "area-classes-bad: the missing stage passed"; exit 1; \
	else grep "area classes:" $(BUILD)/area_missing.log | head -1; \
	    echo "area-classes-bad: the missing stage failed, as it must"; fi

# ---------------------------------------------------------------------------
# Picture and checks
# ---------------------------------------------------------------------------
image: $(BUILD)/place/$(DESIGN).png

$(BUILD)/place/$(DESIGN).png: $(PLACED) flow/fde/image.tcl
	FLOW_IMAGE_DEF=$(BUILD)/place/$(DESIGN).def FLOW_IMAGE=$@ \
	$(IMAGE_RUN) flow/fde/image.tcl > $(BUILD)/place/image.log 2>&1 || { tail -20 $(BUILD)/place/image.log; exit 1; }

# the routed layout of the base, which doc/img/fde_routed.png is a copy of
image-final: $(BUILD)/final/$(DESIGN).png

$(BUILD)/final/$(DESIGN).png: $(FINAL_GDS) flow/fde/image.tcl
	FLOW_IMAGE_DEF=$(BUILD)/final/$(DESIGN).def FLOW_IMAGE=$@ \
	$(IMAGE_RUN) flow/fde/image.tcl > $(BUILD)/final/image.log 2>&1 || { tail -20 $(BUILD)/final/image.log; exit 1; }

# the bit pipelines' stages and pins of the routed base, with an earlier
# run's base above it when BEFORE_DEF names its DEF
image-pipes: $(FINAL_GDS) flow/fde/pipes_image.py
	python3 flow/fde/pipes_image.py --out $(BUILD)/final/pipes.png \
	    --def $(if $(BEFORE_DEF),"before=$(BEFORE_DEF)") "base=$(BUILD)/final/$(DESIGN).def"

# Spare cells of the revision that the chip takes, by region and cell, for
# the integration notes. RUN names the run that made the layout.
SPARE_DEF      ?= $(BUILD)/eco2/$(DESIGN).def
SPARE_REVISION ?= $(DESIGN)_narrow_eco2

spare-table:
	@test -n "$(RUN)" || { echo "spare-table: give RUN, the run that made the layout"; exit 1; }
	python3 flow/fde/spare_table.py --def $(SPARE_DEF) --lef $(SRAM_LEFS) --revision $(SPARE_REVISION) \
	    --run $(RUN) --out doc/generated/spares.rst

check: $(PLACED)
	FLOW_CHECK_DEF=$(BUILD)/floorplan/$(DESIGN).def FLOW_CHECK_STAGE=floorplan FLOW_HOOKS= \
	openroad -no_init -exit tests/flow/check_floorplan.tcl
	FLOW_CHECK_DEF=$(BUILD)/place/$(DESIGN).def FLOW_HOOKS= \
	openroad -no_init -exit tests/flow/check_floorplan.tcl

# the same check on a placed design spoiled by tests/cases/flow_bad_floorplan.tcl must fail
check-bad: $(PLACED)
	@if FLOW_CHECK_DEF=$(BUILD)/place/$(DESIGN).def FLOW_HOOKS= FLOW_CHECK_EDIT=tests/cases/flow_bad_floorplan.tcl \
	    openroad -no_init -exit tests/flow/check_floorplan.tcl > $(BUILD)/place/check_bad.log 2>&1; then \
	    echo "check-bad: the spoiled floorplan passed"; exit 1; \
	else grep "^FAIL" $(BUILD)/place/check_bad.log; \
	    echo "check-bad: the spoiled floorplan failed, as it must"; fi

# the stage checks must refuse constraints that name a missing port
check-stage-bad: $(PLACED)
	@if FLOW_CHECK_STAGE=place FLOW_SDC=tests/cases/flow_bad_constraint.sdc \
	    $(PNR_RUN) flow/fde/check_stage.tcl > $(BUILD)/place/check_stage_bad.log 2>&1; then \
	    echo "check-stage-bad: the dangling constraint passed"; exit 1; \
	else grep "stage check:" $(BUILD)/place/check_stage_bad.log | head -3; \
	    echo "check-stage-bad: the dangling constraint failed, as it must"; fi

# ---------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ---------------------------------------------------------------------------
equiv: $(PLACED)
	$(EQUIV_RUN) $(BUILD)/place/$(DESIGN).v $(BUILD)/equiv $(SLOW_LIB) $(SRAM_LIBS) -- $(RTL)

# the narrowed revision's routed netlist against the RTL
equiv-narrow: $(BUILD)/narrow/$(DESIGN).odb
	$(EQUIV_RUN) $(BUILD)/narrow/$(DESIGN).v $(BUILD)/equiv_narrow $(SLOW_LIB) $(SRAM_LIBS) -- $(RTL)

# The RTL against release 1.0's (EQUIV_BASE), both synthesized, register by
# register with scan_en held at 0. EQUIV_UNPAIRED lists the macro clock pins
# behind the port gates and the registers left out. With those pins compared
# the same proof must fail at those pins alone, which the script reports as
# exit 1.
EQUIV_BASE     ?= f9e9cab
EQUIV_UNPAIRED := tests/cases/equiv_rtl_unpaired.txt
EQUIV_RTL_ENV   = SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
                  SYNTH_SDC=$(SDC_FUNC) SYNTH_DONT_USE="$(DONT_USE)" NP_TAPS=$(NP_TAPS) \
                  SYNTH_THREADS=$(THREADS) EQUIV_THREADS=$(THREADS)

equiv-rtl: views
	$(EQUIV_RTL_ENV) $(EQUIV_RTL_RUN) $(EQUIV_BASE) $(BUILD)/equiv_rtl $(EQUIV_UNPAIRED) cut $(SLOW_LIB) $(SRAM_LIBS) -- $(RTL)

equiv-rtl-bad: views
	@$(EQUIV_RTL_ENV) $(EQUIV_RTL_RUN) $(EQUIV_BASE) $(BUILD)/equiv_rtl $(EQUIV_UNPAIRED) compared $(SLOW_LIB) $(SRAM_LIBS) -- $(RTL); status=$$?; \
	if [ $$status -eq 1 ]; then echo "equiv-rtl-bad: not equivalent at exactly the listed macro clock pins, as it must be"; \
	else echo "equiv-rtl-bad: exit $$status with the macro clock pins compared, where only 1 (not equivalent at those pins alone) passes"; exit 1; fi

# ---------------------------------------------------------------------------
# Verification
# ---------------------------------------------------------------------------
SIGNOFF := signoff run signoff/$(DESIGN).toml

bench:
	tb/run_bench.sh

# the committed cases must be what the model's and the testbench's
# generators write now
CASES_DIR ?= tests/cases

cases:
	@rm -rf $(BUILD)/cases
	@mkdir -p $(BUILD)/cases
	python3 -m model.gen_vectors --out $(BUILD)/cases > $(BUILD)/cases.log 2>&1 || { tail -20 $(BUILD)/cases.log; exit 1; }
	python3 tb/gen_cases.py --out $(BUILD)/cases >> $(BUILD)/cases.log 2>&1 || { tail -20 $(BUILD)/cases.log; exit 1; }
	diff -r -q $(CASES_DIR)/ $(BUILD)/cases/ | grep -v "Only in $(CASES_DIR)" ; test $$? -eq 1

# the estimator model's noise variance against the added noise, and the
# same sums with the guard period counted, which must fail
noise-variance:
	@mkdir -p $(BUILD)
	python3 tests/unit/noise_variance.py
	@if python3 tests/unit/noise_variance.py --no-guard > $(BUILD)/noise_variance_bad.log 2>&1; then \
	    echo "noise-variance: the sums with the guard period counted passed"; exit 1; \
	else tail -1 $(BUILD)/noise_variance_bad.log; \
	    echo "noise-variance: the sums with the guard period counted failed, as they must"; fi

# the predictor taps must lower the detector's error count, and the same
# taps with their sign inverted must fail
.PHONY: est-predict

est-predict:
	@mkdir -p $(BUILD)
	python3 tests/unit/est_predict.py
	@if python3 tests/unit/est_predict.py --negated-taps > $(BUILD)/est_predict_bad.log 2>&1; then \
	    echo "est-predict: the negated taps passed"; exit 1; \
	elif grep -q "^FAIL est_predict" $(BUILD)/est_predict_bad.log; then \
	    echo "est-predict: the negated taps failed, as they must"; \
	else tail -5 $(BUILD)/est_predict_bad.log; echo "est-predict: the run with negated taps did not finish"; exit 1; fi

# the CTRL crossing across a core reset on the release and ECO RTL, and a
# copy whose fabric holds its acknowledge flops while the core's flag is
# down, which must fail the held-word check
.PHONY: ahb-ctrl-reset

AHB_CTRL_RESET_OUT ?= $(BUILD)/ahb_ctrl_reset
AHB_CTRL_RESET_SIM ?= sim4
AHB_CTRL_RESET_RUN  = SIM4_RUN=$(SIM4_RUN) AHB_CTRL_RESET_OUT=$(AHB_CTRL_RESET_OUT) tests/unit/run_ahb_ctrl_reset.sh

ahb-ctrl-reset:
	@status=0; \
	$(AHB_CTRL_RESET_RUN) base $(AHB_CTRL_RESET_SIM) || status=1; \
	$(AHB_CTRL_RESET_RUN) eco1 $(AHB_CTRL_RESET_SIM) || status=1; \
	$(AHB_CTRL_RESET_RUN) bad $(AHB_CTRL_RESET_SIM) > /dev/null 2>&1 || true; \
	if grep -q '^FAIL held' $(AHB_CTRL_RESET_OUT)/bad/run.log; then \
	    grep -m 1 '^FAIL held' $(AHB_CTRL_RESET_OUT)/bad/run.log; \
	    echo "ahb-ctrl-reset: the copy that holds its acknowledge failed the held-word check, as it must"; \
	else echo "ahb-ctrl-reset: the copy that holds its acknowledge passed the held-word check"; status=1; fi; \
	exit $$status

# STATUS across the fall of rst_n, and a copy without the mask of the
# snapshot bits, which must read them beside CORE_RESET at H3
.PHONY: ahb-status-reset cdc-word-reset sram-gates ready-time

UNIT_SIM             ?= sim4
AHB_STATUS_RESET_OUT ?= $(BUILD)/ahb_status_reset
AHB_STATUS_RESET_RUN  = SIM4_RUN=$(SIM4_RUN) AHB_STATUS_RESET_OUT=$(AHB_STATUS_RESET_OUT) tests/unit/run_ahb_status_reset.sh

ahb-status-reset:
	@status=0; \
	$(AHB_STATUS_RESET_RUN) base $(UNIT_SIM) || status=1; \
	$(AHB_STATUS_RESET_RUN) bad $(UNIT_SIM) > /dev/null 2>&1 || true; \
	if grep -q '^FAIL status: STATUS at H3' $(AHB_STATUS_RESET_OUT)/bad/run.log; then \
	    grep -m 1 '^FAIL status' $(AHB_STATUS_RESET_OUT)/bad/run.log; \
	    echo "ahb-status-reset: the copy without the mask failed the check at H3, as it must"; \
	else echo "ahb-status-reset: the copy without the mask passed the check at H3"; status=1; fi; \
	exit $$status

# both crossings across a source reset with the inputs held stale, and a
# copy whose reset opens the held word's load enable, which must fail the
# held-word check
CDC_WORD_RESET_OUT ?= $(BUILD)/cdc_word_reset
CDC_WORD_RESET_RUN  = SIM4_RUN=$(SIM4_RUN) CDC_WORD_RESET_OUT=$(CDC_WORD_RESET_OUT) tests/unit/run_cdc_word_reset.sh

cdc-word-reset:
	@status=0; \
	$(CDC_WORD_RESET_RUN) base $(UNIT_SIM) || status=1; \
	$(CDC_WORD_RESET_RUN) bad $(UNIT_SIM) > /dev/null 2>&1 || true; \
	for crossing in ctrl status; do \
	    if grep -q '^FAIL held' $(CDC_WORD_RESET_OUT)/bad/$$crossing.log; then \
	        grep -m 1 '^FAIL held' $(CDC_WORD_RESET_OUT)/bad/$$crossing.log; \
	        echo "cdc-word-reset: the $$crossing copy that loads in reset failed the held-word check, as it must"; \
	    else echo "cdc-word-reset: the $$crossing copy that loads in reset passed the held-word check"; status=1; fi; \
	done; \
	exit $$status

# the port-gate checks of both SRAM wrappers, which must pass, and must
# fail on each of 32 mutants of the gate enables
SRAM_GATES_OUT ?= $(BUILD)/sram_gates

sram-gates:
	SIM4_RUN=$(SIM4_RUN) SRAM_GATES_OUT=$(SRAM_GATES_OUT) tests/unit/run_sram_gates.sh mutants $(UNIT_SIM)

# the estimator's longest ready time over all start phases at the rated
# input, which must equal the cycle table's figure and stay within 1,400
# cycles, and the same sweep at one sample every four cycles, which must
# exceed that limit
READY_TIME_OUT    ?= $(BUILD)/ready_time
READY_TIME_FIGURE  = $(if $(filter 2,$(NP_TAPS)),1227,1228)
READY_TIME_RUN     = SIM4_RUN=$(SIM4_RUN) READY_TIME_OUT=$(READY_TIME_OUT) READY_TIME_TAPS=$(NP_TAPS) tests/unit/run_ready_time.sh

ready-time:
	@status=0; \
	$(READY_TIME_RUN) 2 1400 $(UNIT_SIM) +expect=$(READY_TIME_FIGURE) || status=1; \
	$(READY_TIME_RUN) 4 1400 $(UNIT_SIM) > /dev/null 2>&1 || true; \
	bad_log=$(READY_TIME_OUT)/period4_np$(NP_TAPS)/run.log; \
	if grep -q '^FAIL limit' $$bad_log && ! grep -q '^FAIL trial' $$bad_log; then \
	    grep -m 1 '^period 4: worst' $$bad_log; \
	    echo "ready-time: one sample every four cycles failed the limit of 1,400 cycles, as it must"; \
	else echo "ready-time: one sample every four cycles did not fail on the limit of 1,400 cycles"; status=1; fi; \
	exit $$status

# shift through every chain of the placed netlist, and see a broken chain fail
scan: $(PLACED)
	$(MAKE) -f tests/scan/Makefile shift shift-broken shift-bad-end \
	    NETLIST=$(BUILD)/place/$(DESIGN).v CHAINS=$(BUILD)/place/scan_chains.txt

# four-state RTL simulation: no control output unknown after reset, and a run
# with the fabric reset left unknown must fail
XPROP_SOURCES := $(RTL) tb/models/*.v tests/xprop/xprop_tb.sv

xprop:
	@mkdir -p $(BUILD)/xprop
	$(SIM4_RUN) xprop_tb 1 -- $(XPROP_SOURCES) > $(BUILD)/xprop/run.log 2>&1 || { tail -20 $(BUILD)/xprop/run.log; exit 1; }
	@grep "^xprop:" $(BUILD)/xprop/run.log
	@if $(SIM4_RUN) xprop_tb 1 +no_fabric_reset -- $(XPROP_SOURCES) > $(BUILD)/xprop/bad.log 2>&1; then \
	    echo "xprop: the unknown fabric reset passed"; exit 1; \
	else echo "xprop: the unknown fabric reset failed, as it must"; fi

# the landing checks: function, the flow through placement, equivalence,
# the early sign-off of the placed layout, the floorplan and scan checks
CI_STEPS := cases noise-variance est-predict ci-function eco1-function eco2-function ahb-ctrl-reset-eco2 ahb-status-reset cdc-word-reset sram-gates ready-time place xprop check check-bad check-stage-bad scan equiv ci-early

.PHONY: ci-function ci-early

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function

ci-early:
	$(SIGNOFF) --early $(BUILD)/place/$(DESIGN).def --out build/signoff/ci_early

# Steps run in order and ci stops at the first that fails, because the later
# ones would build the placed layout again.
ci:
	@passed=0; failed=; rest=; \
	for step in $(CI_STEPS); do \
	    if [ -n "$$failed" ]; then rest="$$rest $$step"; continue; fi; \
	    echo "ci: step $$step"; \
	    if $(MAKE) $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else failed=$$step; echo "ci: $$step FAILED"; fi; \
	done; \
	if [ -z "$$failed" ]; then echo "ci: $$passed passed, 0 failed"; \
	else echo "ci: $$passed passed, 1 failed ($$failed), $$(echo $$rest | wc -w) not run"; exit 1; fi

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------
# Every stage to GDS, then the project's own checks of what the sign-off
# command does not measure, then the command itself, and the same for the
# narrowed revision built on that layout, for ECO revision 1 built on that
# one and for ECO revision 2, the metal-only change of ECO revision 1. Every
# step runs, and the target fails if any of them failed. The sign-off runs
# go one after the other, since two together need more memory than the
# machine has.
scan-final: $(FINAL_GDS)
	$(MAKE) -f tests/scan/Makefile shift \
	    NETLIST=$(BUILD)/final/$(DESIGN).v CHAINS=$(BUILD)/place/scan_chains.txt

signoff: $(FINAL_GDS)
	@status=0; \
	$(MAKE) xprop check || status=1; \
	$(MAKE) scan-final || status=1; \
	$(MAKE) arrival ARRIVAL_DEF=$(BUILD)/final/$(DESIGN).def ARRIVAL_RCX=$(RCX_MAX) || status=1; \
	$(SIGNOFF) -j 8 --record --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) narrow-gds narrow-check || status=1; \
	$(MAKE) arrival ARRIVAL_DEF=$(BUILD)/narrow/$(DESIGN).def ARRIVAL_RCX=$(RCX_MAX) || status=1; \
	signoff run signoff/$(DESIGN)_narrow.toml -D build=$(BUILD) -j 8 --record \
	    --out build/signoff/$(DESIGN)_narrow || status=1; \
	$(MAKE) eco1-gds eco1-reference eco1-scan eco1-moved || status=1; \
	$(MAKE) arrival ARRIVAL_DEF=$(ECO1)/$(DESIGN).def ARRIVAL_RCX=$(RCX_MAX) || status=1; \
	signoff run signoff/$(DESIGN)_narrow_eco1.toml -D build=$(BUILD) -j 8 --record \
	    --out build/signoff/$(DESIGN)_narrow_eco1 || status=1; \
	$(MAKE) eco2-src eco2-gds eco2-reference eco2-scan eco2-masks || status=1; \
	$(MAKE) arrival ARRIVAL_DEF=$(ECO2)/$(DESIGN).def ARRIVAL_RCX=$(RCX_MAX) || status=1; \
	signoff run signoff/$(DESIGN)_narrow_eco2.toml -D build=$(BUILD) -j 8 --record \
	    --out build/signoff/$(DESIGN)_narrow_eco2 || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/clock $(BUILD)/route $(BUILD)/eco \
	    $(BUILD)/final $(BUILD)/narrow $(BUILD)/eco1 $(BUILD)/eco2 $(BUILD)/handoff $(BUILD)/handoff_narrow \
	    $(BUILD)/handoff_eco1 $(BUILD)/handoff_eco2 \
	    $(BUILD)/handoff_bad $(BUILD)/handoff_narrow_bad $(BUILD)/stamps $(VIEWS)

# ---------------------------------------------------------------------------
# Narrowed revision and hand-off views
# ---------------------------------------------------------------------------
include flow/fde/narrow.mk
include flow/fde/eco1.mk
include flow/fde/eco2.mk
include flow/fde/eco2_stage.mk
include flow/fde/views.mk
