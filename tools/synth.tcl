# ============================================================================
# synth.tcl : gatesyn synthesis of lenc at the slow corner
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set libs      $platform/lib/NLDM
set lefs      $platform/lef
set out       $::env(SYNTH_DIR)

# ============================================================================
# Libraries
# ============================================================================
# LVT comes first, because the first library sets the units and LVT is the
# main threshold. Macros come last.
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty [lindex [glob $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
foreach macro $::env(MACROS) {
    read_liberty $libs/$macro.lib
}

read_lef $lefs/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $lefs/$macro.lef
}

# DFFHQx4 has no scan twin, so every flop is kept to the DFFHQN sizes that
# the scan step can swap for SDFH. The small cells barred here crowd the
# pins of the lower layers.
set_dont_use {DFFHQx4* DFFLQ* SDF* *x1p*_ASAP7* *xp*_ASAP7*
              ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

set_thread_count $::env(THREADS)

# ============================================================================
# Settings
# ============================================================================
# Registers keep their names, polarity and count, so that the equivalence
# check and the sign-off register match can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

# ============================================================================
# Design
# ============================================================================
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $::env(TOP) {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ============================================================================
# Synthesis
# ============================================================================
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$::env(TOP).v

report_results         > $out/results.rpt
report_estimate        > $out/estimate.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area     > $out/area.rpt
