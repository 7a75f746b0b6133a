# ============================================================================
# checks.mk : scan, unknown-output and spare-cell checks
# ============================================================================
# Included at the end of the Makefile, whose stamps, logs and variables
# these rules share. SCAN_NETLIST and XCHECK_NETLIST may name another
# netlist with the same chains, such as the routed one.

SCAN_NETLIST   ?= $(PLACED).v
SCAN_STITCH    ?= $(LOGS)/3_3_stitch.log
XCHECK_NETLIST ?= $(PLACED).v
XCHECK_CASE    ?= tests/cases/small
CELL_MODELS    := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS   := $(foreach macro,$(MACROS),rtl/models/$(macro).v)
CHECKS_DIR     := $(BUILD)/checks

SIM_SETTINGS   := --simulator "$(SIM_FOUR_STATE)" --cells $(CELL_MODELS) --models $(MACRO_MODELS)

# $(call netlist_source,netlist): the placement, when the netlist is its own
netlist_source  = $(if $(filter $(PLACED).v,$(1)),$(PLACED).odb)

# ============================================================================
# Targets
# ============================================================================
.PHONY: scan-check xcheck xcheck-rtl xcheck-netlist check-spares metal-changes

scan-check:     $(BUILD)/scan_check.passed
xcheck:         xcheck-rtl xcheck-netlist
xcheck-rtl:     $(BUILD)/xcheck_rtl.passed
xcheck-netlist: $(BUILD)/xcheck_netlist.passed
check-spares:   $(BUILD)/check_spares.passed
metal-changes:  $(BUILD)/metal_changes.passed

# ============================================================================
# Scan shift
# ============================================================================
$(STAMPS)/scan_check: $(call netlist_source,$(SCAN_NETLIST)) FORCE
	$(call stamp,$(SCAN_NETLIST) $(SCAN_STITCH) $(MACRO_MODELS) scripts/scan_shift.py tb/scan_tb.sv \
	    tools/tools.mk,$(SIM_SETTINGS))

$(BUILD)/scan_check.passed: $(STAMPS)/scan_check
	$(call run,scan_check,python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --stitch-log $(SCAN_STITCH) \
	    $(SIM_SETTINGS) --work $(CHECKS_DIR)/scan)
	@cat $(LOGS)/scan_check.log
	@touch $@

# ============================================================================
# Unknown control outputs
# ============================================================================
XCHECK_INPUTS := $(MACRO_MODELS) $(wildcard $(XCHECK_CASE)/*.hex) scripts/xcheck.py scripts/scan_shift.py \
                 tb/xcheck_tb.sv tools/tools.mk

$(STAMPS)/xcheck_rtl: FORCE
	$(call stamp,$(RTL_FILES) $(XCHECK_INPUTS),$(SIM_SETTINGS))

$(BUILD)/xcheck_rtl.passed: $(STAMPS)/xcheck_rtl
	$(call run,xcheck_rtl,python3 scripts/xcheck.py --rtl $(RTL_FILES) --case $(XCHECK_CASE) \
	    $(SIM_SETTINGS) --work $(CHECKS_DIR)/xcheck_rtl)
	@cat $(LOGS)/xcheck_rtl.log
	@touch $@

$(STAMPS)/xcheck_netlist: $(call netlist_source,$(XCHECK_NETLIST)) FORCE
	$(call stamp,$(XCHECK_NETLIST) $(XCHECK_INPUTS),$(SIM_SETTINGS))

$(BUILD)/xcheck_netlist.passed: $(STAMPS)/xcheck_netlist
	$(call run,xcheck_netlist,python3 scripts/xcheck.py --netlist $(XCHECK_NETLIST) --case $(XCHECK_CASE) \
	    $(SIM_SETTINGS) --work $(CHECKS_DIR)/xcheck_netlist)
	@cat $(LOGS)/xcheck_netlist.log
	@touch $@

# ============================================================================
# Spare cells
# ============================================================================
# The routed base by default. SPARES_DEF may name the ECO or metal-only
# layout, with SPARES_USED=1 to list the spares that a change connected
# and SPARES_START naming the layout whose spare places must hold.
SPARES_DEF     ?= $(BUILD)/final/$(TOP).def
SPARES_USED    ?= 0
SPARES_START   ?=

$(STAMPS)/check_spares: $(if $(filter $(BUILD)/final/$(TOP).def,$(SPARES_DEF)),$(BUILD)/6_1_final.odb) FORCE
	$(call stamp,$(SPARES_DEF) $(SPARES_START) flow/settings.tcl scripts/check_spares.tcl,USED=$(SPARES_USED))

$(BUILD)/check_spares.passed: $(STAMPS)/check_spares
	$(call run,check_spares,DEF=$(SPARES_DEF) USED_SPARES=$(SPARES_USED) START_DEF=$(SPARES_START) \
	    openroad -no_init -no_splash -threads 1 -exit scripts/check_spares.tcl)
	@grep -E '^(PASS|FAIL|INFO) |^check_spares:' $(LOGS)/check_spares.log
	@touch $@

# ============================================================================
# Metal-only change list
# ============================================================================
# Both routed DEFs come from their own rules, in flow/eco.mk and
# flow/metal.mk, which are read after this file.
METAL_BEFORE   ?= $(ECO_FINAL)/$(TOP).def
METAL_AFTER    ?= $(METAL_FINAL)/$(TOP).def

$(STAMPS)/metal_changes: FORCE
	$(call stamp,$(METAL_BEFORE) $(METAL_AFTER) scripts/metal_changes.py)

$(BUILD)/metal_changes.passed: $(STAMPS)/metal_changes
	$(call run,metal_changes,python3 scripts/metal_changes.py --before $(METAL_BEFORE) --after $(METAL_AFTER))
	@grep -E '^(PASS|FAIL|INFO) |^metal_changes:' $(LOGS)/metal_changes.log
	@touch $@

# ============================================================================
# Macro clock gates
# ============================================================================
# Every run of a bench in the four-state simulator, inside the wrapper
# tb/lenc_gate_monitor.sv, which checks through the design's hierarchy
# that each macro clock edge comes with its port's enable or the core
# reset, and each enable with its edge. A run passes with its pass line,
# no failure line and a clean exit within the time limit. eco/eco.mk runs
# it on the patched copies as well.
GATE_CELLS    = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*SEQ*.v)
GATE_LIMIT   ?= 300
GATE_FILES    = import json, sys; design = json.load(open(sys.argv[1])); \
                print("\n".join(design["files"] + design["bench"]["files"]))
GATE_RUNS     = import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))

.PHONY: gate-monitor
gate-monitor: $(CHECKS_DIR)/gate_monitor/passed

# $(call gate_monitor,name,design.json,stamp inputs,work folder)
define gate_monitor
$(STAMPS)/$(1)_gate_monitor: $(2) FORCE
	$$(call stamp,$(3) $(MACRO_MODELS) $$(GATE_CELLS) tb/lenc_gate_monitor.sv tools/tools.mk,$$(SIM_FOUR_STATE) $$(GATE_LIMIT))

$(4)/passed: $(STAMPS)/$(1)_gate_monitor
	@rm -rf $(4) && mkdir -p $(4)
	@test -n "$$(GATE_CELLS)" || { echo "$(1)-gate-monitor: no cell models in $$(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@{ printf -- '-v %s\n' $$(GATE_CELLS); printf '%s\n' $(MACRO_MODELS); \
	   python3 -c '$$(GATE_FILES)' $(2); echo tb/lenc_gate_monitor.sv; } > $(4)/files.f
	@python3 -c '$$(GATE_RUNS)' $(2) > $(4)/runs.txt
	@test -s $(4)/runs.txt || { echo "$(1)-gate-monitor: the bench has no runs"; exit 1; }
	@index=0; failed=0; \
	while read -r plusargs; do \
	  index=$$$$((index + 1)); log=$(4)/run$$$$index.log; \
	  if timeout $$(GATE_LIMIT) $$(SIM_FOUR_STATE) -f $(4)/files.f --top lenc_gate_monitor $$$$plusargs \
	       > $$$$log 2>&1 < /dev/null && grep -q '^BENCH PASS' $$$$log && ! grep -q '^BENCH FAIL' $$$$log && \
	       grep -q '^MONITOR .*every macro clock edge' $$$$log; then \
	    echo "$(1)-gate-monitor $$$$plusargs: pass"; \
	  else \
	    failed=$$$$((failed + 1)); echo "$(1)-gate-monitor $$$$plusargs: FAIL, see $$$$log"; \
	    grep '^BENCH FAIL' $$$$log | head -5 || true; \
	  fi; \
	done < $(4)/runs.txt; \
	echo "$(1)-gate-monitor: $$$$((index - failed)) passed, $$$$failed failed"; \
	test $$$$failed -eq 0
	@touch $$@
endef

$(eval $(call gate_monitor,base,design.json,$(RTL_FILES) design.json tb/lenc_tb.sv $(wildcard tests/cases/*/*),$(CHECKS_DIR)/gate_monitor))

# ============================================================================
# Clock gates read as enables
# ============================================================================
# The second step of the ECO and metal-only proofs compares netlist copies
# in which scripts/gates_as_enables.py reads clock gates as load enables.
# This test simulates a small netlist with the kit's cell models beside
# the script's copy of it, under random enables, test enables and scan
# enables, and passes when their outputs agree after every edge.
GATED_DIR    := $(CHECKS_DIR)/gates_as_enables
GATED_CELLS   = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
GATED_INPUTS := tests/gates_as_enables/gated.v tests/gates_as_enables/gated_tb.sv scripts/gates_as_enables.py

.PHONY: gates-as-enables-test
gates-as-enables-test: $(GATED_DIR)/passed

$(STAMPS)/gates_as_enables: FORCE
	$(call stamp,$(GATED_INPUTS) $(GATED_CELLS) tools/tools.mk,$(SIM_FOUR_STATE))

$(GATED_DIR)/passed: $(STAMPS)/gates_as_enables
	@rm -rf $(GATED_DIR) && mkdir -p $(GATED_DIR)
	@test -n "$(GATED_CELLS)" || { echo "gates-as-enables-test: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	python3 scripts/gates_as_enables.py tests/gates_as_enables/gated.v $(GATED_DIR)/copy.v
	sed 's/^module gated /module gated_enables /' $(GATED_DIR)/copy.v > $(GATED_DIR)/gated_enables.v
	@grep -q '^module gated_enables ' $(GATED_DIR)/gated_enables.v || { echo "gates-as-enables-test: no module renamed"; exit 1; }
	@{ printf -- '-v %s\n' $(GATED_CELLS); echo tests/gates_as_enables/gated.v; echo $(GATED_DIR)/gated_enables.v; \
	   echo tests/gates_as_enables/gated_tb.sv; } > $(GATED_DIR)/files.f
	@timeout 120 $(SIM_FOUR_STATE) -f $(GATED_DIR)/files.f --top gated_tb > $(GATED_DIR)/sim.log 2>&1 < /dev/null; \
	status=$$?; grep -E '^(GATED|BENCH)' $(GATED_DIR)/sim.log | head -8; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(GATED_DIR)/sim.log && ! grep -q '^BENCH FAIL' $(GATED_DIR)/sim.log || \
	    { echo "gates-as-enables-test: FAIL, see $(GATED_DIR)/sim.log"; exit 1; }
	@touch $@

# ============================================================================
# Testbench cases
# ============================================================================
# make cases writes the expected data of every case of the bench and of
# the ECO cases into tests/cases. cases-check writes them into the build
# folder instead and fails unless each folder equals its committed copy,
# so that the committed data and the reference model cannot part.
CASES_DIR := $(CHECKS_DIR)/cases

.PHONY: cases cases-check
cases:
	python3 model/make_cases.py

cases-check:
	@rm -rf $(CASES_DIR) && mkdir -p $(CASES_DIR)
	@python3 model/make_cases.py --out $(CASES_DIR) > $(CHECKS_DIR)/cases.log 2>&1 || \
	    { tail -5 $(CHECKS_DIR)/cases.log; echo "cases-check: FAIL, the model failed"; exit 1; }
	@written=$$(ls $(CASES_DIR)); test -n "$$written" || { echo "cases-check: FAIL, no case written"; exit 1; }; \
	differ=0; \
	for name in $$written; do \
	  if diff -r -q $(CASES_DIR)/$$name tests/cases/$$name > $(CHECKS_DIR)/cases_$$name.diff 2>&1; then \
	    echo "cases-check $$name: equal"; \
	  else \
	    differ=$$((differ + 1)); echo "cases-check $$name: FAIL, differs from tests/cases/$$name"; \
	    head -5 $(CHECKS_DIR)/cases_$$name.diff; \
	  fi; \
	done; \
	echo "cases-check: $$(echo $$written | wc -w) cases, $$differ differ"; \
	test $$differ -eq 0

# ============================================================================
# Documents
# ============================================================================
# Every committed reStructuredText file parses without a warning.
.PHONY: docs-check
docs-check:
	@files=$$(git ls-files '*.rst' 2>/dev/null || true); \
	test -n "$$files" || { echo "docs-check: FAIL, no document found (git ls-files)"; exit 1; }; \
	python3 scripts/check_docs.py $$files
