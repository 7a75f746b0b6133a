# ============================================================================
# eco.mk : patched source copy and arbiter monitor of the ECO revision
# ============================================================================
# Included by the Makefile, whose stamps, logs and variables these rules
# share. The copy is rebuilt whenever the content of a source, a case or
# either patch changes.

ECO_SRC     ?= build/eco/src
ECO_WORK    ?= $(patsubst %/,%,$(dir $(ECO_SRC)))/monitor
ECO_TREES   := rtl tb tests model constraints
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_INPUTS   = $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort) \
               design.json $(ECO_PATCHES)

# A hunk applies only where all of its context matches, and a hunk that
# does not apply leaves no reject file behind.
ECO_APPLY    = patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

# ============================================================================
# Targets
# ============================================================================
.PHONY: eco-src eco-monitor

eco-src:     $(ECO_SRC)/design.json
eco-monitor: $(ECO_WORK)/passed

# ============================================================================
# Patched copy
# ============================================================================
# Sign-off takes the paths of a design file from the project root, so the
# copy's design.json names its files under ECO_SRC. The bench reads its
# cases from tests/cases of the project root, which the copy repeats.
ECO_DESIGN = import json, sys; \
             root, trees = sys.argv[1], tuple(tree + "/" for tree in sys.argv[2:]); \
             move = lambda value: root + "/" + value if isinstance(value, str) and value.startswith(trees) \
                 else [move(item) for item in value] if isinstance(value, list) \
                 else {key: move(item) for key, item in value.items()} if isinstance(value, dict) else value; \
             design = move(json.load(open(root + "/design.json"))); \
             json.dump(design, open(root + "/design.json", "w"), indent=2)

$(STAMPS)/eco_src: FORCE
	$(call stamp,$(ECO_INPUTS),$(ECO_SRC))

$(ECO_SRC)/design.json: $(STAMPS)/eco_src
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@tar -cf - --exclude=__pycache__ $(ECO_TREES) design.json | tar -xf - -C $(ECO_SRC)
	$(call run,eco_rtl_patch,$(ECO_APPLY) -i $(CURDIR)/eco/rtl.patch)
	$(call run,eco_bench_patch,$(ECO_APPLY) -i $(CURDIR)/eco/bench.patch)
	$(call run,eco_design,python3 -c '$(ECO_DESIGN)' $(ECO_SRC) $(ECO_TREES))

# ============================================================================
# Arbiter monitor
# ============================================================================
# Every run of the copy's bench, in the four-state simulator, inside the
# wrapper that checks the bank arbiters through the design's hierarchy. A
# run passes with its pass line, no failure line and a clean exit within
# the time limit.
ECO_CELLS   = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*SEQ*.v)
ECO_MODELS := $(foreach macro,$(MACROS),rtl/models/$(macro).v)
ECO_LIMIT  ?= 900

ECO_FILES   = import json; design = json.load(open("$(ECO_SRC)/design.json")); \
              print("\n".join(design["files"] + design["bench"]["files"]))
ECO_RUNS    = import json; print("\n".join(json.load(open("$(ECO_SRC)/design.json"))["bench"]["plusargs"]))

$(STAMPS)/eco_monitor: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(STAMPS)/eco_src $(ECO_MODELS) $(ECO_CELLS) tools/tools.mk,$(SIM_FOUR_STATE) $(ECO_LIMIT))

$(ECO_WORK)/passed: $(STAMPS)/eco_monitor
	@rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK)
	@test -n "$(ECO_CELLS)" || { echo "eco-monitor: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@{ printf -- '-v %s\n' $(ECO_CELLS); printf '%s\n' $(ECO_MODELS); python3 -c '$(ECO_FILES)'; \
	   echo $(ECO_SRC)/tb/lenc_eco_monitor.sv; } > $(ECO_WORK)/files.f
	@python3 -c '$(ECO_RUNS)' > $(ECO_WORK)/runs.txt
	@test -s $(ECO_WORK)/runs.txt || { echo "eco-monitor: the copy's bench has no runs"; exit 1; }
	@index=0; failed=0; \
	while read -r plusargs; do \
	  index=$$((index + 1)); log=$(ECO_WORK)/run$$index.log; \
	  if timeout $(ECO_LIMIT) $(SIM_FOUR_STATE) -f $(ECO_WORK)/files.f --top lenc_eco_monitor $$plusargs \
	       > $$log 2>&1 < /dev/null && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "eco-monitor $$plusargs: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "eco-monitor $$plusargs: FAIL, see $$log"; \
	    grep '^BENCH FAIL' $$log | head -5 || true; \
	  fi; \
	done < $(ECO_WORK)/runs.txt; \
	echo "eco-monitor: $$((index - failed)) passed, $$failed failed"; \
	test $$failed -eq 0
	@touch $@
