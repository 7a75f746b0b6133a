# ============================================================================
# checks.mk : scan shift and unknown-output simulations
# ============================================================================
# Included at the end of the Makefile, whose stamps, logs and variables
# these rules share. SCAN_NETLIST and XCHECK_NETLIST may name another
# netlist with the same chains, such as the routed one.

SCAN_NETLIST   ?= $(PLACED).v
SCAN_STITCH    ?= $(LOGS)/3_2_stitch.log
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
.PHONY: scan-check xcheck xcheck-rtl xcheck-netlist

scan-check:     $(BUILD)/scan_check.passed
xcheck:         xcheck-rtl xcheck-netlist
xcheck-rtl:     $(BUILD)/xcheck_rtl.passed
xcheck-netlist: $(BUILD)/xcheck_netlist.passed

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
