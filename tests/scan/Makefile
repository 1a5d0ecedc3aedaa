# ---------------------------------------------------------------------------
# Makefile   Scan insertion and shift test of fde
# ---------------------------------------------------------------------------
# Run from the repository root: make -f tests/scan/Makefile TARGET

DESIGN     := fde
BUILD      := build/$(DESIGN)
SCAN_DIR   ?= build/scan
THREADS    ?= 2
PYTHON     ?= python3

include tools/tools.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAMS        := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS        := $(BUILD)/views

SCAN_FLOORPLAN ?= $(BUILD)/floorplan/$(DESIGN).odb
NETLIST        ?= $(SCAN_DIR)/$(DESIGN)_scan.v
CHAINS         ?= $(SCAN_DIR)/$(DESIGN)_chains.txt
BROKEN         := $(SCAN_DIR)/broken/$(DESIGN)_scan.v
BAD_END        := $(SCAN_DIR)/broken/$(DESIGN)_chains_end.txt

export FLOW_BUILD        := $(BUILD)
export FLOW_PLATFORM_DIR := $(PLATFORM_DIR)
export FLOW_TECH_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export FLOW_CELL_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export FLOW_MACRO_LEFS   := $(foreach m,$(SRAMS),$(VIEWS)/$(m).lef)
export FLOW_SLOW_LIBS    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                            $(foreach m,$(SRAMS),$(VIEWS)/$(m).lib)
export FLOW_SDC          := constraints/fde_func.sdc
export FLOW_THREADS      := $(THREADS)
export FLOW_HOOKS        := $(PNR_HOOKS)
export SCAN_FLOORPLAN
export SCAN_DIR

.PHONY: db shift shift-broken shift-bad-end check

# ---------------------------------------------------------------------------
# Scan database from the floorplan
# ---------------------------------------------------------------------------
db: $(SCAN_DIR)/$(DESIGN)_scan.odb

$(SCAN_DIR)/$(DESIGN)_scan.odb: $(SCAN_FLOORPLAN) flow/fde/scan_replace.tcl flow/fde/scan_stitch.tcl tests/scan/scan_place.tcl
	@mkdir -p $(SCAN_DIR)
	$(PNR_RUN) tests/scan/scan_place.tcl > $(SCAN_DIR)/scan_place.log 2>&1 || { tail -30 $(SCAN_DIR)/scan_place.log; exit 1; }
	@sed -n '/^scan_replace:/,/^\[/p;/^scan_stitch:/,/^\[/p;/^scan_en tree/p' $(SCAN_DIR)/scan_place.log | grep -v '^\['

$(SCAN_DIR)/$(DESIGN)_scan.v $(SCAN_DIR)/$(DESIGN)_chains.txt: $(SCAN_DIR)/$(DESIGN)_scan.odb ;

# ---------------------------------------------------------------------------
# Shift test
# ---------------------------------------------------------------------------
SHIFT_ARGS     ?=
BREAK_CHAIN    ?= 3
BREAK_POSITION ?= 1000

shift: $(NETLIST) $(CHAINS)
	$(PYTHON) tests/scan/shift_test.py --netlist $(NETLIST) --chains $(CHAINS) \
	    --work $(SCAN_DIR)/shift $(SHIFT_ARGS)

# the same test on a copy with one link broken must fail on that chain
shift-broken: $(NETLIST) $(CHAINS)
	$(PYTHON) tests/cases/scan_break_link.py --netlist $(NETLIST) --chains $(CHAINS) \
	    --out $(BROKEN) --chain $(BREAK_CHAIN) --position $(BREAK_POSITION)
	@$(PYTHON) tests/scan/shift_test.py --netlist $(BROKEN) --chains $(CHAINS) \
	    --work $(SCAN_DIR)/shift_broken $(SHIFT_ARGS) > $(SCAN_DIR)/shift_broken.log; \
	status=$$?; grep -E 'FAIL' $(SCAN_DIR)/shift_broken.log; \
	if [ $$status -eq 1 ] && grep -Eq '^ +$(BREAK_CHAIN) .*FAIL' $(SCAN_DIR)/shift_broken.log; then \
	    echo "shift-broken: chain $(BREAK_CHAIN) failed, as it must"; \
	else echo "shift-broken: the broken chain was not caught (exit $$status)"; exit 1; fi

# a chain file whose chain 7 ends on a synchronizer first stage must fail
shift-bad-end: $(NETLIST) $(CHAINS)
	$(PYTHON) tests/cases/scan_end_on_first_stage.py --chains $(CHAINS) --out $(BAD_END) --chain 7
	@$(PYTHON) tests/scan/shift_test.py --netlist $(NETLIST) --chains $(BAD_END) \
	    --work $(SCAN_DIR)/shift_bad_end $(SHIFT_ARGS) > $(SCAN_DIR)/shift_bad_end.log; \
	status=$$?; cat $(SCAN_DIR)/shift_bad_end.log; \
	if [ $$status -eq 1 ] && grep -q '^structure: FAIL: chain 7 ends on' $(SCAN_DIR)/shift_bad_end.log; then \
	    echo "shift-bad-end: the chain end was refused, as it must"; \
	else echo "shift-bad-end: the chain end on a first stage was not caught (exit $$status)"; exit 1; fi

check: shift shift-broken shift-bad-end
