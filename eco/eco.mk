# ============================================================================
# eco.mk : patched copies of the ECO and metal-only revisions
# ============================================================================
# Included by the Makefile, whose stamps, logs and variables these rules
# share. A copy is rebuilt whenever the content of a source, a case or one
# of its patches changes.

ECO_SRC       ?= build/eco/src
ECO_WORK      ?= $(patsubst %/,%,$(dir $(ECO_SRC)))/monitor
ECO_PATCHES   := eco/rtl.patch eco/bench.patch

METAL_SRC     ?= build/metal/src
METAL_WORK    ?= $(patsubst %/,%,$(dir $(METAL_SRC)))/monitor
METAL_PATCHES := $(ECO_PATCHES) eco/metal.patch

COPY_TREES    := rtl tb tests model constraints
COPY_SOURCES   = $(shell find $(COPY_TREES) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort) design.json

# A hunk applies only where all of its context matches, and a hunk that
# does not apply leaves no reject file behind.
COPY_APPLY     = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

# ============================================================================
# Targets
# ============================================================================
.PHONY: eco-src eco-monitor metal-src metal-monitor

eco-src:       $(ECO_SRC)/design.json
eco-monitor:   $(ECO_WORK)/passed
metal-src:     $(METAL_SRC)/design.json
metal-monitor: $(METAL_WORK)/passed

# ============================================================================
# Patched copies
# ============================================================================
# Sign-off takes the paths of a design file from the project root, so each
# copy's design.json names its files under the copy. The bench reads its
# cases from tests/cases of the project root, which the copy repeats.
COPY_DESIGN = import json, sys; \
              root, trees = sys.argv[1], tuple(tree + "/" for tree in sys.argv[2:]); \
              move = lambda value: root + "/" + value if isinstance(value, str) and value.startswith(trees) \
                  else [move(item) for item in value] if isinstance(value, list) \
                  else {key: move(item) for key, item in value.items()} if isinstance(value, dict) else value; \
              design = move(json.load(open(root + "/design.json"))); \
              json.dump(design, open(root + "/design.json", "w"), indent=2)

# $(call patched_copy,name,folder,patches): the patches are applied in
# their order into one log. The loop runs in a subshell, so that a patch
# that fails ends it and the log's end is still shown.
define patched_copy
$(STAMPS)/$(1)_src: FORCE
	$$(call stamp,$$(COPY_SOURCES) $(3),$(2))

$(2)/design.json: $(STAMPS)/$(1)_src
	@rm -rf $(2) && mkdir -p $(2)
	@tar -cf - --exclude=__pycache__ $(COPY_TREES) design.json | tar -xf - -C $(2)
	$$(call run,$(1)_patches,(for patch in $(3); do echo "$$$$patch"; $(COPY_APPLY) -d $(2) -i $(CURDIR)/$$$$patch || exit 1; done))
	$$(call run,$(1)_design,python3 -c '$$(COPY_DESIGN)' $(2) $(COPY_TREES))
endef

$(eval $(call patched_copy,eco,$(ECO_SRC),$(ECO_PATCHES)))
$(eval $(call patched_copy,metal,$(METAL_SRC),$(METAL_PATCHES)))

# ============================================================================
# Arbiter monitors
# ============================================================================
# Every run of the copy's bench, in the four-state simulator, inside the
# wrapper that checks the bank arbiters through the design's hierarchy. A
# run passes with its pass line, no failure line and a clean exit within
# the time limit.
MONITOR_CELLS   = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*SEQ*.v)
MONITOR_MODELS := $(foreach macro,$(MACROS),rtl/models/$(macro).v)
MONITOR_LIMIT  ?= 900

MONITOR_FILES   = import json, sys; design = json.load(open(sys.argv[1])); \
                  print("\n".join(design["files"] + design["bench"]["files"]))
MONITOR_RUNS    = import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))

# $(call monitor,name,copy,work folder)
define monitor
$(STAMPS)/$(1)_monitor: $(2)/design.json FORCE
	$$(call stamp,$(STAMPS)/$(1)_src $$(MONITOR_MODELS) $$(MONITOR_CELLS) tools/tools.mk,$$(SIM_FOUR_STATE) $$(MONITOR_LIMIT))

$(3)/passed: $(STAMPS)/$(1)_monitor
	@rm -rf $(3) && mkdir -p $(3)
	@test -n "$$(MONITOR_CELLS)" || { echo "$(1)-monitor: no cell models in $$(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@{ printf -- '-v %s\n' $$(MONITOR_CELLS); printf '%s\n' $$(MONITOR_MODELS); \
	   python3 -c '$$(MONITOR_FILES)' $(2)/design.json; echo $(2)/tb/lenc_eco_monitor.sv; } > $(3)/files.f
	@python3 -c '$$(MONITOR_RUNS)' $(2)/design.json > $(3)/runs.txt
	@test -s $(3)/runs.txt || { echo "$(1)-monitor: the copy's bench has no runs"; exit 1; }
	@index=0; failed=0; \
	while read -r plusargs; do \
	  index=$$$$((index + 1)); log=$(3)/run$$$$index.log; \
	  if timeout $$(MONITOR_LIMIT) $$(SIM_FOUR_STATE) -f $(3)/files.f --top lenc_eco_monitor $$$$plusargs \
	       > $$$$log 2>&1 < /dev/null && grep -q '^BENCH PASS' $$$$log && ! grep -q '^BENCH FAIL' $$$$log; then \
	    echo "$(1)-monitor $$$$plusargs: pass"; \
	  else \
	    failed=$$$$((failed + 1)); echo "$(1)-monitor $$$$plusargs: FAIL, see $$$$log"; \
	    grep '^BENCH FAIL' $$$$log | head -5 || true; \
	  fi; \
	done < $(3)/runs.txt; \
	echo "$(1)-monitor: $$$$((index - failed)) passed, $$$$failed failed"; \
	test $$$$failed -eq 0
	@touch $$@
endef

$(eval $(call monitor,eco,$(ECO_SRC),$(ECO_WORK)))
$(eval $(call monitor,metal,$(METAL_SRC),$(METAL_WORK)))

# ============================================================================
# Macro clock gate monitors
# ============================================================================
# The wrapper of scripts/checks.mk on each copy's bench
ECO_GATES     ?= $(patsubst %/,%,$(dir $(ECO_SRC)))/gate_monitor
METAL_GATES   ?= $(patsubst %/,%,$(dir $(METAL_SRC)))/gate_monitor

.PHONY: eco-gate-monitor metal-gate-monitor
eco-gate-monitor:   $(ECO_GATES)/passed
metal-gate-monitor: $(METAL_GATES)/passed

$(eval $(call gate_monitor,eco,$(ECO_SRC)/design.json,$(STAMPS)/eco_src,$(ECO_GATES)))
$(eval $(call gate_monitor,metal,$(METAL_SRC)/design.json,$(STAMPS)/metal_src,$(METAL_GATES)))
