# ============================================================================
# backend.mk : clock tree, routing, final layout and hand-off views
# ============================================================================
# Included at the end of the Makefile, whose stamps, logs and variables
# these rules share. Each stage starts from the database of the stage
# before and is redone when the hash of its inputs changes.

FINAL         := $(BUILD)/final
VIEWS         := $(BUILD)/views
VIEW_CORNERS  := SS TT FF
BACKEND_FILES := $(FLOW_COMMON) flow/corners.tcl

# From the clock tree on, the stages load the slow and fast corners in one
# session. The command line and the messages it lets through are in
# tools/tools.mk (PNR_BACKEND_RUN).
BACKEND_RUN    = $(PNR_BACKEND_RUN)

# ============================================================================
# Targets
# ============================================================================
.PHONY: backend cts global_route route final views clock_report check_vt

backend:        final views clock_report check_vt
cts:            $(BUILD)/4_1_cts.odb
global_route:   $(BUILD)/5_1_grt.odb
route:          $(BUILD)/5_2_route.odb
final:          $(BUILD)/6_1_final.odb
views:          $(VIEWS)/$(TOP).lef
clock_report:   $(BUILD)/clock_report.passed
check_vt:       $(BUILD)/check_vt.passed

# ============================================================================
# Stages
# ============================================================================
# $(call backend,stage,script,start database,environment,more inputs)
define backend
$(STAMPS)/$(1): $(BUILD)/$(3).odb FORCE
	$$(call stamp,$(BUILD)/$(3).def flow/$(2).tcl $(BACKEND_FILES) $(5),$(4))

$(BUILD)/$(1).odb: $(STAMPS)/$(1)
	$$(call run,$(1),$(4) START_DB=$(BUILD)/$(3).odb SDC=$(SDC_FUNC) \
	    STAGE_SCRIPT=flow/$(2).tcl STAGE_CHECKS="$(PNR_CHECKS_$(2))" $(BACKEND_RUN))
endef

$(eval $(call backend,4_1_cts,cts,3_4_place,,))
$(eval $(call backend,5_1_grt,route,4_1_cts,ROUTE_STEP=global,))
$(eval $(call backend,5_2_route,route,5_1_grt,ROUTE_STEP=detailed,))
$(eval $(call backend,5_3_trim,clock_trim,5_2_route,,))
$(eval $(call backend,5_4_hold,hold_fix,5_3_trim,,))
$(eval $(call backend,6_1_final,finish,5_4_hold,,flow/merge_gds.py))

# ============================================================================
# Hand-off views
# ============================================================================
# One session a corner, from the functional constraints without their
# port drivers. The constraints of both modes go with the views.
$(STAMPS)/views: $(BUILD)/6_1_final.odb FORCE
	$(call stamp,$(BUILD)/6_1_final.def flow/views.tcl $(BACKEND_FILES),$(VIEW_CORNERS))

$(VIEWS)/$(TOP).lef: $(STAMPS)/views
	@mkdir -p $(VIEWS)
	@grep -v '^set_driving_cell' $(SDC_FUNC) > $(VIEWS)/$(TOP)_views.sdc
	$(call run,views_SS,CORNERS=SS START_DB=$(BUILD)/6_1_final.odb SDC=$(VIEWS)/$(TOP)_views.sdc \
	    STAGE_SCRIPT=flow/views.tcl STAGE_CHECKS= $(BACKEND_RUN))
	$(call run,views_TT,CORNERS=TT START_DB=$(BUILD)/6_1_final.odb SDC=$(VIEWS)/$(TOP)_views.sdc \
	    STAGE_SCRIPT=flow/views.tcl STAGE_CHECKS= $(BACKEND_RUN))
	$(call run,views_FF,CORNERS=FF START_DB=$(BUILD)/6_1_final.odb SDC=$(VIEWS)/$(TOP)_views.sdc \
	    STAGE_SCRIPT=flow/views.tcl STAGE_CHECKS= $(BACKEND_RUN))
	@cp $(SDC_FUNC) $(SDC_SHIFT) $(FINAL)/$(TOP).v $(FINAL)/$(TOP).gds $(VIEWS)/

# ============================================================================
# Checks of the routed layout
# ============================================================================
# Equivalence of the routed netlist: a direct proof against the RTL ends
# without an answer, so the routed netlist is proved against the placed
# one, which the equiv target proves against the RTL. Only exit 0 of
# both passes, and a proof that reaches its budget fails.
EQUIV_ROUTED_DIR   := $(BUILD)/equiv_routed
EQUIV_ROUTED_WALL  := 1200
EQUIV_ROUTED_LIMIT := 1500

.PHONY: equiv-routed
equiv-routed: $(EQUIV_ROUTED_DIR)/passed

$(STAMPS)/equiv_routed: $(BUILD)/6_1_final.odb FORCE
	$(call stamp,$(FINAL)/$(TOP).v $(PLACED).v $(EQUIV_STAMP) tools/tools.mk,$(EQUIV_ROUTED_WALL))

$(EQUIV_ROUTED_DIR)/passed: private EQUIV_DIR     = $(EQUIV_ROUTED_DIR)
$(EQUIV_ROUTED_DIR)/passed: private EQUIV_GOLDEN  = $(PLACED).v
$(EQUIV_ROUTED_DIR)/passed: private EQUIV_NETLIST = $(FINAL)/$(TOP).v
$(EQUIV_ROUTED_DIR)/passed: private EQUIV_WALL    = $(EQUIV_ROUTED_WALL)
$(EQUIV_ROUTED_DIR)/passed: $(STAMPS)/equiv_routed $(EQUIV_DIR)/passed
	@rm -rf $(EQUIV_ROUTED_DIR) && mkdir -p $(EQUIV_ROUTED_DIR)
	$(call run,equiv_routed_job,$(EQUIV_NETLIST_JOB))
	$(call run,equiv_routed,cd $$(realpath $(EQUIV_ROUTED_DIR)) && timeout $(EQUIV_ROUTED_LIMIT) $(EQUIV_RUN))
	@touch $@

$(STAMPS)/clock_report: $(VIEWS)/$(TOP).lef FORCE
	$(call stamp,$(BUILD)/6_1_final.def $(VIEWS)/$(TOP).spef scripts/clock_report.tcl $(BACKEND_FILES))

$(BUILD)/clock_report.passed: $(STAMPS)/clock_report
	$(call run,clock_report,START_DB=$(BUILD)/6_1_final.odb SDC=$(SDC_FUNC) SPEF=$(VIEWS)/$(TOP).spef \
	    STAGE_SCRIPT=scripts/clock_report.tcl STAGE_CHECKS= $(BACKEND_RUN))
	@touch $@

$(STAMPS)/check_vt: $(BUILD)/6_1_final.odb FORCE
	$(call stamp,$(FINAL)/$(TOP).v scripts/check_vt.py)

$(BUILD)/check_vt.passed: $(STAMPS)/check_vt
	$(call run,check_vt,python3 scripts/check_vt.py $(FINAL)/$(TOP).v)
	@touch $@
