# ============================================================================
# eco.mk : ECO layout from the routed base, and its checks
# ============================================================================
# Included at the end of the Makefile, whose stamps, variables and tool
# lines these rules share. The patched RTL copy comes from eco-src. The
# ECO builds in a folder of its own, from a copy of the base's final
# database that its stages never write back.

ECO_DIR         ?= build/eco
ECO_BASE        ?= $(BUILD)
ECO_SRC         ?= $(ECO_DIR)/src
ECO_STAMPS      := $(ECO_DIR)/stamps
ECO_LOGS        := $(abspath $(ECO_DIR)/logs)
ECO_SYNTH_DIR   := $(ECO_DIR)/synth
ECO_NETLIST     := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PATCH_TCL   := $(ECO_DIR)/patch.tcl
ECO_RECORD      := $(ECO_DIR)/eco.record
ECO_CHAINS      := $(ECO_DIR)/scan_chains.log
ECO_FINAL       := $(ECO_DIR)/final
ECO_VIEWS       := $(ECO_DIR)/views
ECO_START       := $(ECO_BASE)/6_1_final
ECO_STAGE_FILES := $(BACKEND_FILES) flow/eco_setup.tcl

# Routing runs take eight threads, so that they repeat.
ECO_THREADS     := 8
ECO_ENV         = BUILD=$(ECO_DIR) THREADS=$(ECO_THREADS) SDC=$(SDC_FUNC) ECO_RECORD=$(ECO_RECORD) \
                  SPARE_LIST=$(abspath $(ECO_BASE))/spare_flops.txt

# RTL files of the patched copy, which its design file names from the
# project's root
ECO_RTL_FILES   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                      $(ECO_SRC)/design.json)

# $(call eco_run,name,command), as run but with the ECO's logs
define eco_run
	@echo "eco $(1)"
	@mkdir -p $(ECO_LOGS)
	@{ $(2); } > $(ECO_LOGS)/$(1).log 2>&1 || \
	    { tail -25 $(ECO_LOGS)/$(1).log; echo "eco $(1) failed, see $(ECO_LOGS)/$(1).log"; exit 1; }
endef

# ============================================================================
# Targets
# ============================================================================
.PHONY: eco eco-synth eco-views eco-check eco-scan-check eco-xcheck eco-spares

eco:       $(ECO_DIR)/6_1_final.odb
eco-synth: $(ECO_NETLIST)
eco-views: $(ECO_VIEWS)/$(TOP).lef
eco-check: eco-scan-check eco-xcheck eco-spares $(ECO_DIR)/check_routed.passed $(ECO_DIR)/clock_report.passed \
           $(ECO_DIR)/check_vt.passed $(ECO_DIR)/frozen_shapes.passed $(ECO_DIR)/port_paths.passed

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================
# The rule of the base, in the ECO's own folder
$(ECO_STAMPS)/synth: eco-src FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FUNC) tools/synth.tcl,ROWS=$(ROWS))

$(ECO_NETLIST): $(ECO_STAMPS)/synth
	@rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	$(call eco_run,synth,SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_PARAMETERS="ROWS=$(ROWS)" \
	    SYNTH_SDC=$(SDC_FUNC) $(SYNTH_RUN))

# ============================================================================
# Netlist patch
# ============================================================================
# The patch takes the routed base to the function of the ECO netlist. New
# flops come as the scan twins of the scan step.
ECO_SCAN_TWINS  := DFFHQNx1=SDFHx1 DFFHQNx2=SDFHx2 DFFHQNx3=SDFHx3

$(ECO_STAMPS)/patch: $(ECO_NETLIST) $(ECO_START).odb FORCE
	$(call stamp,$(ECO_NETLIST) $(ECO_BASE)/final/$(TOP).v $(ECO_BASE)/final/$(TOP).def flow/eco_patch.py,$(ECO_SCAN_TWINS))

$(ECO_PATCH_TCL): $(ECO_STAMPS)/patch
	$(call eco_run,patch,python3 flow/eco_patch.py --base $(ECO_BASE)/final/$(TOP).v --new $(ECO_NETLIST) \
	    --def $(ECO_BASE)/final/$(TOP).def --liberty $(SS_LIBS) $(addprefix --scan-twin ,$(ECO_SCAN_TWINS)) \
	    --tcl $@ --netlist $(ECO_DIR)/patch.v --report $(ECO_DIR)/patch.rpt)
	@head -12 $(ECO_DIR)/patch.rpt

# ============================================================================
# Stages
# ============================================================================
# The edit places, clocks and stitches the change on the base, the route
# repairs and routes it, and the finish of the base fills it and writes
# the final database, DEF, netlist and GDS.
$(ECO_STAMPS)/eco_1_edit: $(ECO_START).odb $(ECO_PATCH_TCL) FORCE
	$(call stamp,$(ECO_START).def $(ECO_PATCH_TCL) flow/eco_edit.tcl $(ECO_STAGE_FILES))

$(ECO_DIR)/eco_1_edit.odb: $(ECO_STAMPS)/eco_1_edit
	$(call eco_run,eco_1_edit,$(ECO_ENV) START_DB=$(ECO_START).odb ECO_PATCH=$(ECO_PATCH_TCL) ECO_CHAINS=$(ECO_CHAINS) \
	    STAGE_SCRIPT=flow/eco_edit.tcl STAGE_CHECKS="$(PNR_CHECKS_eco_edit)" $(PNR_BACKEND_RUN))

$(ECO_STAMPS)/eco_2_route: $(ECO_DIR)/eco_1_edit.odb FORCE
	$(call stamp,$(ECO_DIR)/eco_1_edit.def $(ECO_RECORD) flow/eco_route.tcl $(ECO_STAGE_FILES))

$(ECO_DIR)/eco_2_route.odb: $(ECO_STAMPS)/eco_2_route
	$(call eco_run,eco_2_route,$(ECO_ENV) START_DB=$(ECO_DIR)/eco_1_edit.odb \
	    STAGE_SCRIPT=flow/eco_route.tcl STAGE_CHECKS="$(PNR_CHECKS_eco_route)" $(PNR_BACKEND_RUN))

$(ECO_STAMPS)/6_1_final: $(ECO_DIR)/eco_2_route.odb FORCE
	$(call stamp,$(ECO_DIR)/eco_2_route.def flow/finish.tcl flow/merge_gds.py $(BACKEND_FILES))

$(ECO_DIR)/6_1_final.odb: $(ECO_STAMPS)/6_1_final
	$(call eco_run,6_1_final,$(ECO_ENV) START_DB=$(ECO_DIR)/eco_2_route.odb \
	    STAGE_SCRIPT=flow/finish.tcl STAGE_CHECKS="$(PNR_CHECKS_finish)" $(PNR_BACKEND_RUN))

# ============================================================================
# Hand-off views
# ============================================================================
# As for the base: one session a corner, without the port drivers
$(ECO_STAMPS)/views: $(ECO_DIR)/6_1_final.odb FORCE
	$(call stamp,$(ECO_DIR)/6_1_final.def flow/views.tcl $(BACKEND_FILES),$(VIEW_CORNERS))

$(ECO_VIEWS)/$(TOP).lef: $(ECO_STAMPS)/views
	@mkdir -p $(ECO_VIEWS)
	@grep -v '^set_driving_cell' $(SDC_FUNC) > $(ECO_VIEWS)/$(TOP)_views.sdc
	$(call eco_run,views_SS,$(ECO_ENV) CORNERS=SS START_DB=$(ECO_DIR)/6_1_final.odb SDC=$(ECO_VIEWS)/$(TOP)_views.sdc \
	    STAGE_SCRIPT=flow/views.tcl STAGE_CHECKS= $(PNR_BACKEND_RUN))
	$(call eco_run,views_TT,$(ECO_ENV) CORNERS=TT START_DB=$(ECO_DIR)/6_1_final.odb SDC=$(ECO_VIEWS)/$(TOP)_views.sdc \
	    STAGE_SCRIPT=flow/views.tcl STAGE_CHECKS= $(PNR_BACKEND_RUN))
	$(call eco_run,views_FF,$(ECO_ENV) CORNERS=FF START_DB=$(ECO_DIR)/6_1_final.odb SDC=$(ECO_VIEWS)/$(TOP)_views.sdc \
	    STAGE_SCRIPT=flow/views.tcl STAGE_CHECKS= $(PNR_BACKEND_RUN))
	@cp $(SDC_FUNC) $(SDC_SHIFT) $(ECO_FINAL)/$(TOP).v $(ECO_FINAL)/$(TOP).gds $(ECO_VIEWS)/

# ============================================================================
# Checks of the ECO layout
# ============================================================================
# Scan shift through the chains in the order that the edit wrote, and the
# four-state runs of the patched RTL and the ECO netlist, by the rules of
# scripts/checks.mk in a folder of the ECO's own.
ECO_SIM_CHECKS = $(MAKE) --no-print-directory BUILD=$(ECO_DIR)/checks \
                     SCAN_NETLIST=$(ECO_FINAL)/$(TOP).v SCAN_STITCH=$(abspath $(ECO_CHAINS)) \
                     XCHECK_NETLIST=$(ECO_FINAL)/$(TOP).v

eco-scan-check: $(ECO_DIR)/6_1_final.odb
	@$(ECO_SIM_CHECKS) scan-check

eco-xcheck: $(ECO_DIR)/6_1_final.odb eco-src
	@$(ECO_SIM_CHECKS) RTL_FILES="$(ECO_RTL_FILES)" xcheck

# Every spare cell of the base unused and in its place
eco-spares: $(ECO_DIR)/6_1_final.odb
	@$(MAKE) --no-print-directory BUILD=$(ECO_DIR)/checks SPARES_DEF=$(ECO_FINAL)/$(TOP).def \
	    SPARES_START=$(ECO_BASE)/final/$(TOP).def check-spares

# Floorplan, scan and layer targets of the routed ECO layout
$(ECO_STAMPS)/check_routed: $(ECO_DIR)/6_1_final.odb FORCE
	$(call stamp,$(ECO_FINAL)/$(TOP).def flow/settings.tcl scripts/check_floorplan.tcl)

$(ECO_DIR)/check_routed.passed: $(ECO_STAMPS)/check_routed
	$(call eco_run,check_routed,DEF=$(ECO_FINAL)/$(TOP).def openroad -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl)
	@grep -E '^(PASS|FAIL)' $(ECO_LOGS)/check_routed.log
	@touch $@

# Insertion delay and skew on the extracted ECO layout
$(ECO_STAMPS)/clock_report: $(ECO_VIEWS)/$(TOP).lef FORCE
	$(call stamp,$(ECO_DIR)/6_1_final.def $(ECO_VIEWS)/$(TOP).spef scripts/clock_report.tcl $(BACKEND_FILES))

$(ECO_DIR)/clock_report.passed: $(ECO_STAMPS)/clock_report
	$(call eco_run,clock_report,$(ECO_ENV) START_DB=$(ECO_DIR)/6_1_final.odb SPEF=$(ECO_VIEWS)/$(TOP).spef \
	    STAGE_SCRIPT=scripts/clock_report.tcl STAGE_CHECKS= $(PNR_BACKEND_RUN))
	@touch $@

# Input-to-output paths of the extracted ECO layout in functional mode
$(ECO_STAMPS)/port_paths: $(ECO_VIEWS)/$(TOP).lef FORCE
	$(call stamp,$(ECO_DIR)/6_1_final.def $(ECO_VIEWS)/$(TOP).spef scripts/port_paths.tcl $(BACKEND_FILES))

$(ECO_DIR)/port_paths.passed: $(ECO_STAMPS)/port_paths
	$(call eco_run,port_paths,$(ECO_ENV) CORNERS=SS START_DB=$(ECO_DIR)/6_1_final.odb SPEF=$(ECO_VIEWS)/$(TOP).spef \
	    STAGE_SCRIPT=scripts/port_paths.tcl STAGE_CHECKS= $(PNR_BACKEND_RUN))
	@grep '^port_paths:' $(ECO_LOGS)/port_paths.log
	@touch $@

# SLVT share of the ECO netlist
$(ECO_STAMPS)/check_vt: $(ECO_DIR)/6_1_final.odb FORCE
	$(call stamp,$(ECO_FINAL)/$(TOP).v scripts/check_vt.py)

$(ECO_DIR)/check_vt.passed: $(ECO_STAMPS)/check_vt
	$(call eco_run,check_vt,python3 scripts/check_vt.py $(ECO_FINAL)/$(TOP).v)
	@cat $(ECO_LOGS)/check_vt.log
	@touch $@

# No macro moved and every supply shape kept since the base
$(ECO_STAMPS)/frozen_shapes: $(ECO_DIR)/6_1_final.odb FORCE
	$(call stamp,$(ECO_BASE)/final/$(TOP).def $(ECO_FINAL)/$(TOP).def scripts/check_frozen_shapes.py)

$(ECO_DIR)/frozen_shapes.passed: $(ECO_STAMPS)/frozen_shapes
	$(call eco_run,frozen_shapes,python3 scripts/check_frozen_shapes.py --base $(ECO_BASE)/final/$(TOP).def \
	    --eco $(ECO_FINAL)/$(TOP).def --macros $(MACROS))
	@cat $(ECO_LOGS)/frozen_shapes.log
	@touch $@
