# ============================================================================
# Makefile : lenc from RTL to the placed layout
# ============================================================================
# 'make' rebuilds every result from the committed files. A stage is redone
# when the content of its inputs changes, whatever their dates: each stage
# depends on a stamp that is rewritten only when the hash of its inputs and
# settings differs from the last one.

SHELL         := bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk

# ============================================================================
# Design
# ============================================================================
TOP           := lenc
ROWS          ?= 8
THREADS       ?= 4
BUILD         ?= build/flow
RTL_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS        := fakeram_256x128 fakeregfile_64x64
SDC_FUNC      := constraints/lenc_func.sdc
SDC_SHIFT     := constraints/lenc_shift.sdc
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7

LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
SS_LIBS       := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                     $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                 $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

export TOP THREADS BUILD MACROS PLATFORM_DIR

LOGS          := $(abspath $(BUILD)/logs)
STAMPS        := $(BUILD)/stamps
SYNTH_DIR     := $(BUILD)/synth
EQUIV_DIR     := $(BUILD)/equiv
EQUIV_NETLIST  = $(PLACED).v
EQUIV_LIBS     = $(SS_LIBS)
EQUIV_PARAMETERS = ROWS=$(ROWS)
NETLIST       := $(SYNTH_DIR)/$(TOP).v
PLACED        := $(BUILD)/3_4_place
FLOW_COMMON   := flow/settings.tcl flow/setup.tcl flow/spare_list.tcl $(SDC_FUNC) tools/pnr_stage.tcl

# ============================================================================
# Targets
# ============================================================================
.PHONY: all synth floorplan place equiv early check check-routed picture signoff clean FORCE

all: place equiv early check

synth:     $(NETLIST)
floorplan: $(BUILD)/2_6_scan.odb
place:     $(PLACED).odb
equiv:     $(EQUIV_DIR)/passed
early:     $(BUILD)/early.passed
check:     $(BUILD)/check.passed
check-routed: $(BUILD)/check_routed.passed
picture:   $(BUILD)/placed.png

clean:
	rm -rf $(BUILD)

# ============================================================================
# Stamps
# ============================================================================
# $(call stamp,files,settings)
define stamp
	@mkdir -p $(dir $@) $(LOGS)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,name,command): the command's output goes to its log, and its
# end is shown when it fails.
define run
	@echo "$(1)"
	@{ $(2); } > $(LOGS)/$(1).log 2>&1 || { tail -25 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; }
endef

# ============================================================================
# Synthesis
# ============================================================================
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl,ROWS=$(ROWS))

$(NETLIST): $(STAMPS)/synth
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call run,synth,SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="ROWS=$(ROWS)" \
	    SYNTH_SDC=$(SDC_FUNC) $(SYNTH_RUN))

# ============================================================================
# Floorplan and placement
# ============================================================================
# $(call pnr,stage,script,start database); the first stage starts from the
# netlist.
define pnr
$(STAMPS)/$(1): $(if $(3),$(BUILD)/$(3).odb,$(NETLIST)) FORCE
	$$(call stamp,$(if $(3),$(BUILD)/$(3).def,$(NETLIST)) flow/$(2).tcl $(FLOW_COMMON))

$(BUILD)/$(1).odb: $(STAMPS)/$(1)
	$$(call run,$(1),$(if $(3),START_DB=$(BUILD)/$(3).odb,NETLIST=$(NETLIST)) SDC=$(SDC_FUNC) \
	    STAGE_SCRIPT=flow/$(2).tcl STAGE_CHECKS="$(PNR_CHECKS_$(2))" $(PNR_RUN))
endef

$(eval $(call pnr,2_1_floorplan,floorplan,))
$(eval $(call pnr,2_2_macros,macros,2_1_floorplan))
$(eval $(call pnr,2_3_pins,pins,2_2_macros))
$(eval $(call pnr,2_4_taps,taps,2_3_pins))
$(eval $(call pnr,2_5_pdn,pdn,2_4_taps))
$(eval $(call pnr,2_6_scan,scan_swap,2_5_pdn))
$(eval $(call pnr,3_1_global,global_place,2_6_scan))
$(eval $(call pnr,3_2_spares,spares,3_1_global))
$(eval $(call pnr,3_3_stitch,scan_stitch,3_2_spares))
$(eval $(call pnr,3_4_place,place,3_3_stitch))

# ============================================================================
# Equivalence of the placed netlist with the RTL
# ============================================================================
$(STAMPS)/equiv: $(PLACED).odb FORCE
	$(call stamp,$(PLACED).v $(NETLIST) $(RTL_FILES) $(EQUIV_STAMP),ROWS=$(ROWS))

$(EQUIV_DIR)/passed: $(STAMPS)/equiv
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call run,reference,$(EQUIV_REFERENCE))
	$(call run,equiv_job,$(EQUIV_JOB))
	$(call run,equiv,cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN))
	@touch $@

# ============================================================================
# Early sign-off and the floorplan check
# ============================================================================
$(STAMPS)/early: $(PLACED).odb FORCE
	$(call stamp,$(PLACED).def $(SDC_FUNC) $(SDC_SHIFT) signoff/lenc.toml signoff/lenc.limits.toml design.json)

$(BUILD)/early.passed: $(STAMPS)/early
	$(call run,early,signoff run signoff/lenc.toml --early $(PLACED).def)
	@touch $@

$(STAMPS)/check: $(PLACED).odb FORCE
	$(call stamp,$(PLACED).def flow/settings.tcl scripts/check_floorplan.tcl)

$(BUILD)/check.passed: $(STAMPS)/check
	$(call run,check,DEF=$(PLACED).def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl)
	@touch $@

# The same targets on the routed layout, whose fillers count as space
$(STAMPS)/check_routed: $(BUILD)/6_1_final.odb FORCE
	$(call stamp,$(BUILD)/final/$(TOP).def flow/settings.tcl scripts/check_floorplan.tcl)

$(BUILD)/check_routed.passed: $(STAMPS)/check_routed
	$(call run,check_routed,DEF=$(BUILD)/final/$(TOP).def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl)
	@touch $@

# ============================================================================
# Sign-off
# ============================================================================
# The three revisions from a clean checkout to the GDS and the hand-off,
# the project's own checks of each layout and netlist, then the whole
# sign-off of each, one after the other, each with its log. Side by side
# two runs took more than the machine's 47 GB and one was stopped (run
# 22). SIGNOFF_ARGS=--record renews runs/signoff.csv, and
# SIGNOFF_ARGS=--release judges the release bars. An own check that fails
# stops no other check and no sign-off run, and make signoff then fails
# at its end with the list of what failed.
SIGNOFF_ARGS    ?=
SIGNOFF_CONFIGS := signoff/lenc.toml signoff/lenc_eco.toml signoff/lenc_metal.toml

.PHONY: signoff-base-checks signoff-eco-checks signoff-metal-checks

signoff-base-checks: backend equiv equiv-routed check-routed port-paths check-spares gate-monitor
	$(MAKE) scan-check xcheck SCAN_NETLIST=$(BUILD)/final/$(TOP).v XCHECK_NETLIST=$(BUILD)/final/$(TOP).v

signoff-eco-checks: eco eco-check eco-equiv eco-gate-monitor gates-as-enables-test

signoff-metal-checks: metal metal-check metal-equiv metal-gate-monitor

SIGNOFF_PARTS := signoff-base-checks signoff-eco-checks signoff-metal-checks handoff pin-order

signoff:
	@failed=""; \
	for part in $(SIGNOFF_PARTS); do \
	    $(MAKE) -k $$part || failed="$$failed $$part"; \
	done; \
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    echo "signoff run $$config $(SIGNOFF_ARGS)"; \
	    signoff run $$config $(SIGNOFF_ARGS) > $(LOGS)/signoff_$$(basename $$config .toml).log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|N/A) |^SIGNOFF' $(LOGS)/signoff_$$(basename $$config .toml).log; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: own checks failed in:$$failed"; status=1; fi; \
	exit $$status

# ============================================================================
# Picture
# ============================================================================
$(BUILD)/placed.png: $(PLACED).odb flow/picture.tcl
	$(call run,picture,QT_QPA_PLATFORM=offscreen DEF=$(PLACED).def IMAGE=$@ \
	    openroad -no_init -no_splash -exit flow/picture.tcl)
include flow/backend.mk
include scripts/checks.mk
include scripts/reports.mk
include eco/eco.mk
include flow/eco.mk
include flow/eco_equiv.mk
include flow/metal.mk
include flow/handoff.mk
include scripts/power.mk
