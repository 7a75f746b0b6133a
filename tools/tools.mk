# ============================================================================
# tools.mk : the team's tools and their command lines
# ============================================================================

# ============================================================================
# Tools
# ============================================================================
SYNTH       := gatesyn
PNR         := laypnr
SIM         := poppy
EQUIV       := eqcheck

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_RUN    = $(SYNTH) tools/synth.tcl
SYNTH_REF    = $(SYNTH) ref

# ============================================================================
# Place and route
# ============================================================================
# Each stage runs one script of flow/ under the hook, and ends by the
# checks that suit it. From the swap to the stitch the scan inputs of the
# flops are open, so those stages are not held to every end being timed.
PNR_RUN      = $(PNR) --no-guess -no_init -no_splash -exit tools/pnr_stage.tcl

# From the clock tree on, the stages load the slow and fast corners in one
# session. The kit's FF RVT library groups the arcs of its XOR and XNOR
# cells unlike the SS library (STA-1122), and once clocks are propagated
# clk_reg has no path from the clk_core port it is generated from
# (STA-1062). The detailed router does not check the density rules that
# the technology LEF gives for M5 and the pads (DRT-9890), which the
# sign-off's DRC deck does. These messages are let through. Sign-off times
# each corner in a session of its own.
PNR_BACKEND_ALLOW := STA-1122 STA-1062 DRT-9890
PNR_BACKEND_RUN    = $(PNR) --no-guess $(addprefix --allow ,$(PNR_BACKEND_ALLOW)) -no_init -no_splash -exit tools/pnr_stage.tcl

PNR_CHECKS_floorplan    := clocked timed
PNR_CHECKS_macros       := clocked timed
PNR_CHECKS_pins         := clocked timed
PNR_CHECKS_taps         := clocked timed
PNR_CHECKS_pdn          := clocked timed power_grid
PNR_CHECKS_scan_swap    := clocked power_grid
PNR_CHECKS_global_place := clocked
PNR_CHECKS_spares       := clocked
PNR_CHECKS_scan_stitch  := clocked timed
PNR_CHECKS_place        := clocked timed placement power_grid

# ============================================================================
# Simulation
# ============================================================================
# Four states and zero delay: the cell models run without their timing,
# and files without a time unit take the benches' one.
SIM_FOUR_STATE = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS)

# Followed by a file name, the simulator dumps every signal of the run
# into it as VCD (the power estimate's activity).
SIM_VCD        = -vcd

# ============================================================================
# Equivalence
# ============================================================================
# The reference of the RTL, then the job and the proof. The scan outputs
# are tied low in the RTL and driven by the chains in the layout, so both
# sides leave them out, and shift is held off. Callers set EQUIV_DIR,
# EQUIV_NETLIST, EQUIV_LIBS and EQUIV_PARAMETERS, and may set EQUIV_WALL,
# the proof's budget in seconds.
EQUIV_WALL     ?= 1200
EQUIV_SETTINGS  = --clock clk_core --clock clk_reg --constant scan_en=0 --remove-port scan_out \
                  --wall $(EQUIV_WALL) --threads $(THREADS)
EQUIV_REFERENCE = $(SYNTH_REF) --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -G ,$(EQUIV_PARAMETERS)) \
                  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
EQUIV_JOB       = python3 tools/eqcheck_job.py --job $(EQUIV_DIR) --top $(TOP) --netlist $(EQUIV_NETLIST) \
                  --hints $(SYNTH_DIR)/hints --findings $(EQUIV_DIR)/in/findings.txt $(addprefix --lib ,$(EQUIV_LIBS)) \
                  $(EQUIV_SETTINGS)
EQUIV_RUN       = $(EQUIV) --config job.yaml
EQUIV_STAMP     = tools/eqcheck_job.py

# A layout netlist against the synthesized netlist it was built from,
# which takes the place of the reference. Callers set EQUIV_DIR,
# EQUIV_GOLDEN, EQUIV_NETLIST and EQUIV_LIBS.
EQUIV_NETLIST_JOB = python3 tools/eqcheck_job.py --job $(EQUIV_DIR) --top $(TOP) --golden $(EQUIV_GOLDEN) \
                    --netlist $(EQUIV_NETLIST) $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_SETTINGS)
