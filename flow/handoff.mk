# ============================================================================
# handoff.mk : hand-off folder and pin order of each revision
# ============================================================================
# Included after flow/backend.mk, flow/eco.mk and flow/metal.mk, whose
# variables these rules share. Each revision gets one folder under
# build/handoff/ with its routed database, GDS, netlist, abstract, timing
# models, parasitics, constraints and pin table.

HANDOFF       := $(patsubst %/,%,$(dir $(BUILD)))/handoff
PIN_ORDER     := doc/pin_order.csv

# ============================================================================
# Targets
# ============================================================================
.PHONY: handoff pin-order eco-rules-unread

# ============================================================================
# Corner order of the timing models
# ============================================================================
# Every clock-to-output, combinational and clock insertion arc and the
# minimum period must be longer at SS than at TT and longer at TT than at
# FF, and each model must carry its own corner's supply. A session with
# several corners loaded gives the fast model the slow corner's period,
# and such leaks hide hold misses at the chip level. Setup and hold
# constraints are left out, because the longer clock insertion at SS can
# make them smaller there.
define LIBERTY_CORNER_CHECK
import re
import sys

supply  = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
order   = ["SS", "TT", "FF"]
ordered = {"rising_edge", "falling_edge", "combinational", "max_clock_tree_path", "min_clock_tree_path",
           "minimum_period"}
tables  = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}

models = {}
for path in sys.argv[1:]:
    corner = re.search(r"_([A-Z]+)[.]lib", path).group(1)
    text = open(path).read()
    name = re.search(r"library [(](\S+)[)]", text).group(1)
    voltage = float(re.search(r"nom_voltage : ([0-9.]+);", text).group(1))
    if name != "lenc_" + corner or abs(voltage - supply[corner]) > 1e-6:
        sys.exit(f"views: {path} is library {name} at {voltage} V, not {corner} at {supply[corner]} V")

    arcs = {}
    pin = arc = table = None
    for line in text.splitlines():
        line = line.strip()
        if match := re.match(r'pin[(]"(.+)"[)]', line):
            pin, arc, table = match.group(1), None, None
        elif line.startswith("timing()"):
            arc, table = {"when": "late"}, None
        elif arc is None:
            continue
        elif match := re.match(r'related_pin : "(.+)";', line):
            arc["from"] = match.group(1)
        elif match := re.match(r"timing_type : (\w+);", line):
            arc["type"] = match.group(1)
        elif line.startswith("sdf_cond"):
            arc["when"] = "early"
        elif match := re.match(r"(\w+)[(](template_\d+|scalar)[)]", line):
            table = match.group(1)
        elif (match := re.match(r'values[(]"(-?[0-9.]+)', line)) and table:
            if arc.get("type") in ordered and table in tables:
                key = (arc.get("from", "-"), pin, arc["type"], arc["when"], table)
                if key in arcs:
                    sys.exit(f"views: {path} has two arcs {key}")
                arcs[key] = float(match.group(1))
            table = None
    models[corner] = arcs

if sorted(models) != sorted(order):
    sys.exit(f"views: models of {sorted(models)}, not of {order}")
keys = set(models["SS"])
if not keys or any(set(models[corner]) != keys for corner in order):
    sys.exit("views: the models differ in their arcs, or have none")

wrong = [key for key in sorted(keys) if not models["SS"][key] > models["TT"][key] > models["FF"][key]]
for key in wrong[:10]:
    print("views: not longer at SS than TT than FF:", " ".join(key), [models[corner][key] for corner in order])

key = ("clk_core", "stream0_data[0]", "rising_edge", "late", "cell_rise")
if key not in keys:
    sys.exit("views: no arc from clk_core to stream0_data[0]")
print("views: clk_core to stream0_data[0], late rise at the smallest slew and load (ps):",
      "  ".join(f"{corner} {models[corner][key]:.2f}" for corner in order))
print(f"views: {len(keys)} arcs and periods compared, {len(wrong)} out of order")
if wrong:
    sys.exit(1)
endef
export LIBERTY_CORNER_CHECK

# ============================================================================
# One revision
# ============================================================================
# $(call handoff,revision,final folder,final database): the final folder
# holds the routed database, DEF, GDS and netlist as $(TOP).odb, .def, .gds
# and .v, and the final database is the target that writes them.
define handoff
handoff: $(HANDOFF)/$(1)/SHA256SUMS

# Constraints of the views, without the port drivers
$(STAMPS)/handoff_$(1): $(3) FORCE
	$$(call stamp,$(2)/$(TOP).def flow/views.tcl $(BACKEND_FILES),$(VIEW_CORNERS))

$(HANDOFF)/$(1)/$(TOP)_views.sdc: $(STAMPS)/handoff_$(1)
	@mkdir -p $$(dir $$@)
	@grep -v -E '^\s*set_driving_cell' $(SDC_FUNC) > $$@
	@if grep -n 'set_driving_cell' $$@; then echo "views: a driving cell is left in $$@"; exit 1; fi

# One session a corner. The slow corner's also writes the abstract and the
# parasitics.
$(HANDOFF)/$(1)/$(TOP)_SS.lib $(HANDOFF)/$(1)/$(TOP).lef $(HANDOFF)/$(1)/$(TOP).spef &: $(HANDOFF)/$(1)/$(TOP)_views.sdc
	$$(call run,handoff_$(1)_SS,CORNERS=SS START_DB=$(2)/$(TOP).odb SDC=$$< VIEWS_DIR=$(HANDOFF)/$(1) \
	    STAGE_SCRIPT=flow/views.tcl STAGE_CHECKS= $(BACKEND_RUN))

$(HANDOFF)/$(1)/$(TOP)_TT.lib $(HANDOFF)/$(1)/$(TOP)_FF.lib: $(HANDOFF)/$(1)/$(TOP)_%.lib: $(HANDOFF)/$(1)/$(TOP)_views.sdc
	$$(call run,handoff_$(1)_$$*,CORNERS=$$* START_DB=$(2)/$(TOP).odb SDC=$$< VIEWS_DIR=$(HANDOFF)/$(1) \
	    STAGE_SCRIPT=flow/views.tcl STAGE_CHECKS= $(BACKEND_RUN))

$(BUILD)/handoff_$(1)_views.passed: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(TOP)_$(corner).lib)
	$$(call run,handoff_$(1)_views,python3 -c "$$$$LIBERTY_CORNER_CHECK" $$^)
	@cat $(LOGS)/handoff_$(1)_views.log
	@touch $$@

# Pin table, which every revision shares with the committed one
$(HANDOFF)/$(1)/pin_order.csv: $(3) scripts/pin_order.py
	@mkdir -p $$(dir $$@) $(LOGS)
	$$(call run,handoff_$(1)_pins,python3 scripts/pin_order.py $(2)/$(TOP).def $$@)
	@cat $(LOGS)/handoff_$(1)_pins.log

$(BUILD)/handoff_$(1)_pins.passed: $(HANDOFF)/$(1)/pin_order.csv $(PIN_ORDER)
	@if ! cmp -s $$^; then \
	    echo "pin order: $(1) differs from $(PIN_ORDER); run make pin-order if the base's pins changed"; \
	    diff $$^ | head -20 || true; exit 1; fi
	@touch $$@

# Layout, netlist and constraints beside the views
$(HANDOFF)/$(1)/SHA256SUMS: $(3) $(BUILD)/handoff_$(1)_views.passed $(BUILD)/handoff_$(1)_pins.passed $(SDC_FUNC) $(SDC_SHIFT)
	@cp $(2)/$(TOP).odb $(2)/$(TOP).def $(2)/$(TOP).gds $(2)/$(TOP).v $(SDC_FUNC) $(SDC_SHIFT) $(HANDOFF)/$(1)/
	@cd $(HANDOFF)/$(1) && sha256sum $(TOP).odb $(TOP).def $(TOP).gds $(TOP).v $(TOP).lef $(TOP).spef \
	    $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) $(TOP)_views.sdc $(notdir $(SDC_FUNC) $(SDC_SHIFT)) \
	    pin_order.csv > SHA256SUMS.new
	@mv $$@.new $$@
	@echo "handoff: $(1) in $(HANDOFF)/$(1)"
endef

# The ECO revision's rules must be read first, so that its folder is known.
ifeq ($(ECO_FINAL),)
ifneq ($(wildcard flow/eco.mk),)
handoff: eco-rules-unread

eco-rules-unread:
	@echo "handoff: the ECO revision's folder is unknown; include flow/eco.mk before flow/handoff.mk"
	@exit 1
endif
endif

$(eval $(call handoff,base,$(FINAL),$(BUILD)/6_1_final.odb))
$(if $(ECO_FINAL),$(eval $(call handoff,eco,$(ECO_FINAL),$(ECO_DIR)/6_1_final.odb)))
$(if $(METAL_FINAL),$(eval $(call handoff,metal,$(METAL_FINAL),$(METAL_DIR)/6_1_final.odb)))

# The committed table comes from the base revision. It is written only
# on request, so that a revision whose pins moved fails the comparison.
pin-order: $(HANDOFF)/base/pin_order.csv
	cp $< $(PIN_ORDER)
