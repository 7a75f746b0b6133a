# ============================================================================
# eco_equiv.mk : equivalence of the ECO netlists with the patched RTL
# ============================================================================
# Included after flow/eco.mk, whose folders, netlists and run macro these
# rules share. A direct proof of a routed netlist against the RTL ends
# without an answer, so the routed ECO netlist is proved in two steps: the
# ECO's synthesized netlist against the patched RTL, then the routed
# netlist against that synthesized netlist. Only exit 0 of both passes.
#
# The routed netlist comes from the base's synthesis, which groups equal
# enables onto clock gates otherwise than the ECO's own synthesis does, and
# a proof between the two netlists as they are ends without an answer. The
# second step therefore compares copies of both in which every clock gate
# that drives flip-flops alone is read as their load enable
# (scripts/gates_as_enables.py); the gates' enable timing stays with the
# sign-off's timing checks.

ECO_EQUIV_DIR    := $(ECO_DIR)/equiv
ECO_EQUIV_SYNTH  := $(ECO_EQUIV_DIR)/synth
ECO_EQUIV_ROUTED := $(ECO_EQUIV_DIR)/routed

# A proof that reaches its budget ends with no answer, which fails. The
# time limit ends a run that overruns the budget.
ECO_EQUIV_WALL   := 1200
ECO_EQUIV_LIMIT  := 1500

.PHONY: eco-equiv

eco-equiv: $(ECO_EQUIV_DIR)/passed

$(ECO_EQUIV_DIR)/passed: $(ECO_EQUIV_SYNTH)/passed $(ECO_EQUIV_ROUTED)/passed
	@touch $@

# ============================================================================
# Synthesized netlist against the patched RTL
# ============================================================================
# The base's tool lines, with the ECO's netlist, RTL and synthesis hints
$(ECO_STAMPS)/equiv_synth: $(ECO_NETLIST) eco-src FORCE
	$(call stamp,$(ECO_NETLIST) $(ECO_SYNTH_DIR)/hints/* $(ECO_RTL_FILES) $(EQUIV_STAMP) tools/tools.mk,ROWS=$(ROWS) $(ECO_EQUIV_WALL))

$(ECO_EQUIV_SYNTH)/passed: private EQUIV_DIR     = $(ECO_EQUIV_SYNTH)
$(ECO_EQUIV_SYNTH)/passed: private EQUIV_NETLIST = $(ECO_NETLIST)
$(ECO_EQUIV_SYNTH)/passed: private EQUIV_WALL    = $(ECO_EQUIV_WALL)
$(ECO_EQUIV_SYNTH)/passed: private RTL_FILES     = $(ECO_RTL_FILES)
$(ECO_EQUIV_SYNTH)/passed: private SYNTH_DIR     = $(ECO_SYNTH_DIR)
$(ECO_EQUIV_SYNTH)/passed: $(ECO_STAMPS)/equiv_synth
	@rm -rf $(ECO_EQUIV_DIR)/passed $(ECO_EQUIV_SYNTH) && mkdir -p $(ECO_EQUIV_SYNTH)/in
	$(call eco_run,equiv_synth_reference,$(EQUIV_REFERENCE))
	$(call eco_run,equiv_synth_job,$(EQUIV_JOB))
	$(call eco_run,equiv_synth,cd $$(realpath $(ECO_EQUIV_SYNTH)) && timeout $(ECO_EQUIV_LIMIT) $(EQUIV_RUN))
	@touch $@

# ============================================================================
# Routed netlist against the synthesized netlist
# ============================================================================
$(ECO_STAMPS)/equiv_routed: $(ECO_DIR)/6_1_final.odb $(ECO_NETLIST) FORCE
	$(call stamp,$(ECO_FINAL)/$(TOP).v $(ECO_NETLIST) $(EQUIV_STAMP) scripts/gates_as_enables.py tools/tools.mk,\
	    $(ECO_EQUIV_WALL))

$(ECO_EQUIV_ROUTED)/passed: private EQUIV_DIR     = $(ECO_EQUIV_ROUTED)
$(ECO_EQUIV_ROUTED)/passed: private EQUIV_GOLDEN  = $(ECO_EQUIV_ROUTED)/enables/golden.v
$(ECO_EQUIV_ROUTED)/passed: private EQUIV_NETLIST = $(ECO_EQUIV_ROUTED)/enables/netlist.v
$(ECO_EQUIV_ROUTED)/passed: private EQUIV_WALL    = $(ECO_EQUIV_WALL)
$(ECO_EQUIV_ROUTED)/passed: $(ECO_STAMPS)/equiv_routed
	@rm -rf $(ECO_EQUIV_DIR)/passed $(ECO_EQUIV_ROUTED) && mkdir -p $(ECO_EQUIV_ROUTED)/enables
	$(call eco_run,equiv_routed_enables,python3 scripts/gates_as_enables.py $(ECO_NETLIST) $(ECO_EQUIV_ROUTED)/enables/golden.v && \
	    python3 scripts/gates_as_enables.py $(ECO_FINAL)/$(TOP).v $(ECO_EQUIV_ROUTED)/enables/netlist.v)
	$(call eco_run,equiv_routed_job,$(EQUIV_NETLIST_JOB))
	$(call eco_run,equiv_routed,cd $$(realpath $(ECO_EQUIV_ROUTED)) && timeout $(ECO_EQUIV_LIMIT) $(EQUIV_RUN))
	@touch $@
