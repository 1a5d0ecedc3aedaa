# ---------------------------------------------------------------------------
# eco2.mk   ECO revision 2: patched copy and function checks
# ---------------------------------------------------------------------------

ECO2         := $(BUILD)/eco2
ECO2_SRC     := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco1_*.patch)) $(sort $(wildcard eco/eco2_*.patch))
ECO2_TREE    := rtl model tb tests/cases design.json

.PHONY: eco2-src eco2-function ahb-ctrl-reset-eco2

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------
# ECO revision 1's patches go first, since those of ECO revision 2 are made
# against the tree that they leave.
eco2-src: $(ECO2_SRC)/design.json

$(BUILD)/stamps/eco2-src: FORCE
	$(call stamp,$@,$(ECO2_PATCHES) $(shell find $(ECO2_TREE) -type f | sort),)

$(ECO2_SRC)/design.json: $(BUILD)/stamps/eco2-src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tests
	cp -r rtl model tb design.json $(ECO2_SRC)/
	cp -r tests/cases $(ECO2_SRC)/tests/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	d["files"] = [p + f for f in d["files"]]; \
	d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	d["bench"]["data"] = [p + f for f in d["bench"]["data"]]; \
	d["model"] = p + d["model"]; \
	json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO2_SRC)/design.json $(ECO2_SRC)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# the function checks of the patched copy, as CI runs them
eco2-function: eco2-src
	signoff run signoff/$(DESIGN)_narrow_eco2.toml --only lock,design,bench -j 8 --out build/signoff/eco2_function

# The CTRL crossing across both resets on ECO revision 2's RTL, and a copy
# whose CTRL_PENDING takes the core's rise without the written flag, which
# must fail the check of reads with nothing written.
ahb-ctrl-reset-eco2:
	@status=0; \
	$(AHB_CTRL_RESET_RUN) eco2 $(AHB_CTRL_RESET_SIM) || status=1; \
	$(AHB_CTRL_RESET_RUN) ungated $(AHB_CTRL_RESET_SIM) > /dev/null 2>&1 || true; \
	if grep -q '^FAIL spurious' $(AHB_CTRL_RESET_OUT)/ungated/run.log; then \
	    grep -m 1 '^FAIL spurious' $(AHB_CTRL_RESET_OUT)/ungated/run.log; \
	    echo "ahb-ctrl-reset-eco2: the copy without the written flag failed the check of reads with nothing written, as it must"; \
	else echo "ahb-ctrl-reset-eco2: the copy without the written flag passed the check of reads with nothing written"; status=1; fi; \
	exit $$status
