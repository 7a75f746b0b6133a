# ============================================================================
# power.mk : power with every tone reader at its full rate
# ============================================================================
# Included after eco/eco.mk, whose patched copies it simulates.
#
# The sign-off measures power on the bench's workload alone. This
# estimate scales the sign-off's instance power of each revision
# (POWER_RUN_<revision>, which make signoff leaves) by the RTL activity
# of the workload and of the full-rate case of model/make_cases.py
# (scripts/power_estimate.py). Each case runs on the revision's sources
# in the four-state simulator inside the macro clock gate monitor, with
# a VCD dump, in a folder whose tests/cases/workload holds it, since the
# bench reads its case by that name.
POWER_DIR       := $(BUILD)/power_estimate
POWER_LIMIT     ?= 600
POWER_RUN_base  ?= build/signoff/lenc
POWER_RUN_eco   ?= build/signoff/lenc_eco
POWER_RUN_metal ?= build/signoff/lenc_metal
POWER_COMMON     = tb/lenc_gate_monitor.sv $(MACRO_MODELS) $(GATE_CELLS) $(wildcard model/*.py) \
                   tests/cases/workload/* tools/tools.mk

.PHONY: power-estimate
power-estimate: $(foreach revision,base eco metal,$(POWER_DIR)/$(revision)/estimate.rst)

# $(call power_case,revision,case,design.json,command that writes the case
# into the folder named last)
define power_case
$(POWER_DIR)/$(1)/$(2)/monitor.log: $(STAMPS)/power_sim_$(1)
	@rm -rf $(POWER_DIR)/$(1)/$(2) && mkdir -p $(POWER_DIR)/$(1)/$(2)/tests/cases
	@test -n "$$(GATE_CELLS)" || { echo "power-estimate: no cell models in $$(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	$(4) $(POWER_DIR)/$(1)/$(2)/tests/cases/workload
	@{ printf -- '-v %s\n' $$(abspath $$(GATE_CELLS)); printf '%s\n' $$(abspath $(MACRO_MODELS)); \
	   python3 -c '$$(GATE_FILES)' $(3) | xargs realpath; realpath tb/lenc_gate_monitor.sv; } \
	   > $(POWER_DIR)/$(1)/$(2)/files.f
	@echo "power-estimate: simulating $(2) on the $(1) sources"
	@cd $(POWER_DIR)/$(1)/$(2) && timeout $(POWER_LIMIT) $(SIM_FOUR_STATE) -f files.f --top lenc_gate_monitor \
	    $(SIM_VCD) activity.vcd +test=workload > monitor.log.part 2>&1 < /dev/null; \
	echo "simulator exit $$$$?" >> monitor.log.part; mv monitor.log.part monitor.log
	@grep -E '^(BENCH|FIGURE|simulator exit)' $(POWER_DIR)/$(1)/$(2)/monitor.log | tail -4
endef

# $(call power_fullrate,folder): writes the full-rate case into the folder
# and moves it to the place named next
power_fullrate = python3 model/make_cases.py --case fullrate --out $(1) > /dev/null && mv $(1)/fullrate

# $(call power_revision,revision,design.json,stamp inputs of its sources)
define power_revision
$(STAMPS)/power_sim_$(1): $(2) FORCE
	$$(call stamp,$(3) $$(POWER_COMMON),$$(SIM_FOUR_STATE) $$(SIM_VCD) $$(POWER_LIMIT))

$(call power_case,$(1),workload,$(2),cp -r tests/cases/workload)
$(call power_case,$(1),fullrate,$(2),$(call power_fullrate,$(POWER_DIR)/$(1)/fullrate))

$(STAMPS)/power_estimate_$(1): FORCE
	@test -f $$(POWER_RUN_$(1))/report.json || \
	    { echo "power-estimate: no sign-off run of the $(1) revision in $$(POWER_RUN_$(1)); run make signoff first"; exit 1; }
	$$(call stamp,$$(addprefix $$(POWER_RUN_$(1))/,report.json power/instances.tsv activity/activity.tcl) \
	    signoff/lenc.limits.toml scripts/power_estimate.py scripts/power_table.py)

$(POWER_DIR)/$(1)/estimate.rst: $(STAMPS)/power_estimate_$(1) $(POWER_DIR)/$(1)/workload/monitor.log \
                                $(POWER_DIR)/$(1)/fullrate/monitor.log
	$$(call run,power_estimate_$(1),python3 scripts/power_estimate.py --run $$(POWER_RUN_$(1)) \
	    --limits signoff/lenc.limits.toml --workload $(POWER_DIR)/$(1)/workload \
	    --fullrate $(POWER_DIR)/$(1)/fullrate > $$@.part)
	@mv $$@.part $$@
	@echo "$(1): $$$$(tail -1 $$@)"
endef

$(eval $(call power_revision,base,design.json,$(RTL_FILES) design.json tb/lenc_tb.sv))
$(eval $(call power_revision,eco,$(ECO_SRC)/design.json,$(STAMPS)/eco_src))
$(eval $(call power_revision,metal,$(METAL_SRC)/design.json,$(STAMPS)/metal_src))
