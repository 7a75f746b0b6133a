# ============================================================================
# finish.tcl : fill, final database, netlist and merged GDS
# ============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl

set block [ord::get_db_block]
set final $build/final
file mkdir $final

# ============================================================================
# Fill
# ============================================================================
# Every gap in the rows gets a filler, so that wells and rails run through.
# The placer matches each filler's threshold implant to its neighbours, so
# all three are offered. A metal-only change (KEEP_FILL) keeps the fill of
# its start and places none.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
if {![info exists ::env(KEEP_FILL)]} {
    filler_placement $fillers
}
global_connect
check_placement -verbose

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "finish: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}

# ============================================================================
# Final database, DEF and netlist
# ============================================================================
save_stage 6_1_final
write_db  $final/$top.odb
write_def $final/$top.def
write_verilog -remove_cells [concat $tap_master $fillers] $final/$top.v

# ============================================================================
# GDS
# ============================================================================
# The macros ship no layout and stay empty cells, as black boxes.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
    lappend lefs $platform/lef/$macro.lef
}
set cell_layouts [lmap vt {L R SL} {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform $vt}]

exec klayout -zz -r [file dirname [info script]]/merge_gds.py \
    -rd tech=$platform/KLayout/asap7.lyt \
    -rd lefs=[join $lefs] \
    -rd cells=[join $cell_layouts] \
    -rd def=$final/$top.def \
    -rd top=$top \
    -rd empty=fake.* \
    -rd out=$final/$top.gds >@ stdout 2>@ stderr

# ============================================================================
# Timing on extracted wires
# ============================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints_after_tree
report_corners final
report_tns
report_tns -min
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $build/6_1_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $build/6_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_1_electrical.rpt
report_design_area
