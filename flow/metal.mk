# ============================================================================
# metal.mk : metal-only revision from the routed ECO revision
# ============================================================================
# Included after flow/eco.mk, whose variables, run macro and tool lines
# these rules share. The twice-patched RTL copy comes from metal-src. The
# revision builds in a folder of its own from the ECO's final database,
# which its stages never write back.

METAL_DIR         ?= build/metal
METAL_SRC         ?= $(METAL_DIR)/src
METAL_STAMPS      := $(METAL_DIR)/stamps
METAL_LOGS        := $(abspath $(METAL_DIR)/logs)
METAL_SYNTH_DIR   := $(METAL_DIR)/synth
METAL_NETLIST     := $(METAL_SYNTH_DIR)/$(TOP).v
METAL_FINAL       := $(METAL_DIR)/final
METAL_VIEWS       := $(METAL_DIR)/views
METAL_START       := $(ECO_DIR)/6_1_final
METAL_ENV          = BUILD=$(METAL_DIR) THREADS=$(ECO_THREADS) SDC=$(SDC_FUNC) \
                     SPARE_LIST=$(abspath $(ECO_BASE))/spare_flops.txt

METAL_RTL_FILES    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                         $(METAL_SRC)/design.json)

# $(call metal_run,name,command), as run but with the revision's logs
define metal_run
	@echo "metal $(1)"
	@mkdir -p $(METAL_LOGS)
	@{ $(2); } > $(METAL_LOGS)/$(1).log 2>&1 || \
	    { tail -25 $(METAL_LOGS)/$(1).log; echo "metal $(1) failed, see $(METAL_LOGS)/$(1).log"; exit 1; }
endef

# ============================================================================
# Targets
# ============================================================================
.PHONY: metal metal-synth metal-views metal-check metal-scan-check metal-xcheck metal-equiv starved-paths \
        metal-spares metal-list

metal:         $(METAL_DIR)/6_1_final.odb
metal-synth:   $(METAL_NETLIST)
metal-views:   $(METAL_VIEWS)/$(TOP).lef
metal-check:   metal-scan-check metal-xcheck metal-spares metal-list starved-paths $(METAL_DIR)/check_routed.passed \
               $(METAL_DIR)/clock_report.passed $(METAL_DIR)/check_vt.passed $(METAL_DIR)/port_paths.passed
starved-paths: $(METAL_DIR)/starved_paths.rpt

# ============================================================================
# Synthesis of the twice-patched RTL
# ============================================================================
$(METAL_STAMPS)/synth: metal-src FORCE
	$(call stamp,$(METAL_RTL_FILES) $(SDC_FUNC) tools/synth.tcl,ROWS=$(ROWS))

$(METAL_NETLIST): $(METAL_STAMPS)/synth
	@rm -rf $(METAL_SYNTH_DIR) && mkdir -p $(METAL_SYNTH_DIR)
	$(call metal_run,synth,SYNTH_DIR=$(METAL_SYNTH_DIR) RTL_FILES="$(METAL_RTL_FILES)" SYNTH_PARAMETERS="ROWS=$(ROWS)" \
	    SYNTH_SDC=$(SDC_FUNC) $(SYNTH_RUN))

# ============================================================================
# Stages
# ============================================================================
# The edit moves each starved bit onto its spare and routes the touched
# nets, and the finish of the base writes the final database, DEF, netlist
# and GDS with the fill kept.
$(METAL_STAMPS)/metal_1_edit: $(METAL_START).odb FORCE
	$(call stamp,$(METAL_START).def flow/metal_edit.tcl flow/starved.tcl $(ECO_STAGE_FILES))

$(METAL_DIR)/metal_1_edit.odb: $(METAL_STAMPS)/metal_1_edit
	$(call metal_run,metal_1_edit,$(METAL_ENV) START_DB=$(METAL_START).odb \
	    STAGE_SCRIPT=flow/metal_edit.tcl STAGE_CHECKS="$(PNR_CHECKS_metal_edit)" $(PNR_BACKEND_RUN))
	@grep '^metal:' $(METAL_LOGS)/metal_1_edit.log | grep -v 'routed again'

$(METAL_STAMPS)/6_1_final: $(METAL_DIR)/metal_1_edit.odb FORCE
	$(call stamp,$(METAL_DIR)/metal_1_edit.def flow/finish.tcl flow/merge_gds.py $(BACKEND_FILES))

$(METAL_DIR)/6_1_final.odb: $(METAL_STAMPS)/6_1_final
	$(call metal_run,6_1_final,$(METAL_ENV) KEEP_FILL=1 START_DB=$(METAL_DIR)/metal_1_edit.odb \
	    STAGE_SCRIPT=flow/finish.tcl STAGE_CHECKS="$(PNR_CHECKS_finish)" $(PNR_BACKEND_RUN))

# ============================================================================
# Hand-off views
# ============================================================================
$(METAL_STAMPS)/views: $(METAL_DIR)/6_1_final.odb FORCE
	$(call stamp,$(METAL_DIR)/6_1_final.def flow/views.tcl $(BACKEND_FILES),$(VIEW_CORNERS))

$(METAL_VIEWS)/$(TOP).lef: $(METAL_STAMPS)/views
	@mkdir -p $(METAL_VIEWS)
	@grep -v '^set_driving_cell' $(SDC_FUNC) > $(METAL_VIEWS)/$(TOP)_views.sdc
	$(call metal_run,views_SS,$(METAL_ENV) CORNERS=SS START_DB=$(METAL_DIR)/6_1_final.odb SDC=$(METAL_VIEWS)/$(TOP)_views.sdc \
	    STAGE_SCRIPT=flow/views.tcl STAGE_CHECKS= $(PNR_BACKEND_RUN))
	$(call metal_run,views_TT,$(METAL_ENV) CORNERS=TT START_DB=$(METAL_DIR)/6_1_final.odb SDC=$(METAL_VIEWS)/$(TOP)_views.sdc \
	    STAGE_SCRIPT=flow/views.tcl STAGE_CHECKS= $(PNR_BACKEND_RUN))
	$(call metal_run,views_FF,$(METAL_ENV) CORNERS=FF START_DB=$(METAL_DIR)/6_1_final.odb SDC=$(METAL_VIEWS)/$(TOP)_views.sdc \
	    STAGE_SCRIPT=flow/views.tcl STAGE_CHECKS= $(PNR_BACKEND_RUN))
	@cp $(SDC_FUNC) $(SDC_SHIFT) $(METAL_FINAL)/$(TOP).v $(METAL_FINAL)/$(TOP).gds $(METAL_VIEWS)/

# ============================================================================
# Checks of the metal-only layout
# ============================================================================
METAL_SIM_CHECKS = $(MAKE) --no-print-directory BUILD=$(METAL_DIR)/checks \
                       SCAN_NETLIST=$(METAL_FINAL)/$(TOP).v SCAN_STITCH=$(abspath $(ECO_CHAINS)) \
                       XCHECK_NETLIST=$(METAL_FINAL)/$(TOP).v

metal-scan-check: $(METAL_DIR)/6_1_final.odb
	@$(METAL_SIM_CHECKS) scan-check

metal-xcheck: $(METAL_DIR)/6_1_final.odb metal-src
	@$(METAL_SIM_CHECKS) RTL_FILES="$(METAL_RTL_FILES)" xcheck

# The spares that the change used are listed, and none moved since the
# ECO revision. The list of used spares and re-routed nets compares the
# two routed layouts.
metal-spares: $(METAL_DIR)/6_1_final.odb
	@$(MAKE) --no-print-directory BUILD=$(METAL_DIR)/checks SPARES_DEF=$(METAL_FINAL)/$(TOP).def SPARES_USED=1 \
	    SPARES_START=$(ECO_FINAL)/$(TOP).def check-spares

metal-list: $(METAL_DIR)/6_1_final.odb $(ECO_DIR)/6_1_final.odb
	@$(MAKE) --no-print-directory BUILD=$(METAL_DIR)/checks METAL_BEFORE=$(ECO_FINAL)/$(TOP).def \
	    METAL_AFTER=$(METAL_FINAL)/$(TOP).def metal-changes

$(METAL_STAMPS)/check_routed: $(METAL_DIR)/6_1_final.odb FORCE
	$(call stamp,$(METAL_FINAL)/$(TOP).def flow/settings.tcl scripts/check_floorplan.tcl)

$(METAL_DIR)/check_routed.passed: $(METAL_STAMPS)/check_routed
	$(call metal_run,check_routed,DEF=$(METAL_FINAL)/$(TOP).def openroad -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl)
	@grep -E '^(PASS|FAIL)' $(METAL_LOGS)/check_routed.log
	@touch $@

$(METAL_STAMPS)/clock_report: $(METAL_VIEWS)/$(TOP).lef FORCE
	$(call stamp,$(METAL_DIR)/6_1_final.def $(METAL_VIEWS)/$(TOP).spef scripts/clock_report.tcl $(BACKEND_FILES))

$(METAL_DIR)/clock_report.passed: $(METAL_STAMPS)/clock_report
	$(call metal_run,clock_report,$(METAL_ENV) START_DB=$(METAL_DIR)/6_1_final.odb SPEF=$(METAL_VIEWS)/$(TOP).spef \
	    STAGE_SCRIPT=scripts/clock_report.tcl STAGE_CHECKS= $(PNR_BACKEND_RUN))
	@touch $@

$(METAL_STAMPS)/port_paths: $(METAL_VIEWS)/$(TOP).lef FORCE
	$(call stamp,$(METAL_DIR)/6_1_final.def $(METAL_VIEWS)/$(TOP).spef scripts/port_paths.tcl $(BACKEND_FILES))

$(METAL_DIR)/port_paths.passed: $(METAL_STAMPS)/port_paths
	$(call metal_run,port_paths,$(METAL_ENV) CORNERS=SS START_DB=$(METAL_DIR)/6_1_final.odb \
	    SPEF=$(METAL_VIEWS)/$(TOP).spef STAGE_SCRIPT=scripts/port_paths.tcl STAGE_CHECKS= $(PNR_BACKEND_RUN))
	@grep '^port_paths:' $(METAL_LOGS)/port_paths.log
	@touch $@

$(METAL_STAMPS)/check_vt: $(METAL_DIR)/6_1_final.odb FORCE
	$(call stamp,$(METAL_FINAL)/$(TOP).v scripts/check_vt.py)

$(METAL_DIR)/check_vt.passed: $(METAL_STAMPS)/check_vt
	$(call metal_run,check_vt,python3 scripts/check_vt.py $(METAL_FINAL)/$(TOP).v)
	@cat $(METAL_LOGS)/check_vt.log
	@touch $@

# ============================================================================
# Paths through the starved bits
# ============================================================================
# Setup at SS and hold at FF through each lane's starved bit, on the ECO
# layout before the change and on the metal-only layout after it, one
# session a corner on the extracted views.
# $(call starved_run,revision,folder,views,check,corner)
starved_run = $(METAL_ENV) CORNERS=$(5) WORST_CHECK=$(4) REVISION=$(1) START_DB=$(2)/6_1_final.odb \
              SPEF=$(3)/$(TOP).spef REPORT=$(abspath $(METAL_DIR)/starved_paths.rpt.new) \
              STAGE_SCRIPT=scripts/starved_paths.tcl STAGE_CHECKS= $(PNR_BACKEND_RUN)

$(METAL_STAMPS)/starved_paths: $(ECO_VIEWS)/$(TOP).lef $(METAL_VIEWS)/$(TOP).lef FORCE
	$(call stamp,$(ECO_DIR)/6_1_final.def $(ECO_VIEWS)/$(TOP).spef $(METAL_DIR)/6_1_final.def \
	    $(METAL_VIEWS)/$(TOP).spef scripts/starved_paths.tcl flow/starved.tcl $(BACKEND_FILES))

$(METAL_DIR)/starved_paths.rpt: $(METAL_STAMPS)/starved_paths
	@rm -f $@.new
	$(call metal_run,starved_eco_setup,$(call starved_run,eco,$(ECO_DIR),$(ECO_VIEWS),setup,SS))
	$(call metal_run,starved_eco_hold,$(call starved_run,eco,$(ECO_DIR),$(ECO_VIEWS),hold,FF))
	$(call metal_run,starved_metal_setup,$(call starved_run,metal,$(METAL_DIR),$(METAL_VIEWS),setup,SS))
	$(call metal_run,starved_metal_hold,$(call starved_run,metal,$(METAL_DIR),$(METAL_VIEWS),hold,FF))
	@mv $@.new $@
	@grep '^starved' $@

# ============================================================================
# Equivalence with the twice-patched RTL
# ============================================================================
# In two steps, as for the ECO revision: the synthesized netlist against
# the RTL, then the routed netlist against the synthesized one, both with
# their clock gates read as enables (flow/eco_equiv.mk).
METAL_EQUIV_DIR    := $(METAL_DIR)/equiv
METAL_EQUIV_SYNTH  := $(METAL_EQUIV_DIR)/synth
METAL_EQUIV_ROUTED := $(METAL_EQUIV_DIR)/routed

metal-equiv: $(METAL_EQUIV_DIR)/passed

$(METAL_EQUIV_DIR)/passed: $(METAL_EQUIV_SYNTH)/passed $(METAL_EQUIV_ROUTED)/passed
	@touch $@

$(METAL_STAMPS)/equiv_synth: $(METAL_NETLIST) metal-src FORCE
	$(call stamp,$(METAL_NETLIST) $(METAL_SYNTH_DIR)/hints/* $(METAL_RTL_FILES) $(EQUIV_STAMP) tools/tools.mk,\
	    ROWS=$(ROWS) $(ECO_EQUIV_WALL))

$(METAL_EQUIV_SYNTH)/passed: private EQUIV_DIR     = $(METAL_EQUIV_SYNTH)
$(METAL_EQUIV_SYNTH)/passed: private EQUIV_NETLIST = $(METAL_NETLIST)
$(METAL_EQUIV_SYNTH)/passed: private EQUIV_WALL    = $(ECO_EQUIV_WALL)
$(METAL_EQUIV_SYNTH)/passed: private RTL_FILES     = $(METAL_RTL_FILES)
$(METAL_EQUIV_SYNTH)/passed: private SYNTH_DIR     = $(METAL_SYNTH_DIR)
$(METAL_EQUIV_SYNTH)/passed: $(METAL_STAMPS)/equiv_synth
	@rm -rf $(METAL_EQUIV_DIR)/passed $(METAL_EQUIV_SYNTH) && mkdir -p $(METAL_EQUIV_SYNTH)/in
	$(call metal_run,equiv_synth_reference,$(EQUIV_REFERENCE))
	$(call metal_run,equiv_synth_job,$(EQUIV_JOB))
	$(call metal_run,equiv_synth,cd $$(realpath $(METAL_EQUIV_SYNTH)) && timeout $(ECO_EQUIV_LIMIT) $(EQUIV_RUN))
	@touch $@

$(METAL_STAMPS)/equiv_routed: $(METAL_DIR)/6_1_final.odb $(METAL_NETLIST) FORCE
	$(call stamp,$(METAL_FINAL)/$(TOP).v $(METAL_NETLIST) $(EQUIV_STAMP) scripts/gates_as_enables.py tools/tools.mk,\
	    $(ECO_EQUIV_WALL))

$(METAL_EQUIV_ROUTED)/passed: private EQUIV_DIR     = $(METAL_EQUIV_ROUTED)
$(METAL_EQUIV_ROUTED)/passed: private EQUIV_GOLDEN  = $(METAL_EQUIV_ROUTED)/enables/golden.v
$(METAL_EQUIV_ROUTED)/passed: private EQUIV_NETLIST = $(METAL_EQUIV_ROUTED)/enables/netlist.v
$(METAL_EQUIV_ROUTED)/passed: private EQUIV_WALL    = $(ECO_EQUIV_WALL)
$(METAL_EQUIV_ROUTED)/passed: $(METAL_STAMPS)/equiv_routed
	@rm -rf $(METAL_EQUIV_DIR)/passed $(METAL_EQUIV_ROUTED) && mkdir -p $(METAL_EQUIV_ROUTED)/enables
	$(call metal_run,equiv_routed_enables,python3 scripts/gates_as_enables.py $(METAL_NETLIST) $(METAL_EQUIV_ROUTED)/enables/golden.v && \
	    python3 scripts/gates_as_enables.py $(METAL_FINAL)/$(TOP).v $(METAL_EQUIV_ROUTED)/enables/netlist.v)
	$(call metal_run,equiv_routed_job,$(EQUIV_NETLIST_JOB))
	$(call metal_run,equiv_routed,cd $$(realpath $(METAL_EQUIV_ROUTED)) && timeout $(ECO_EQUIV_LIMIT) $(EQUIV_RUN))
	@touch $@
