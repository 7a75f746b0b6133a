# ============================================================================
# views.tcl : abstract, timing model and parasitics of one corner
# ============================================================================
# Each corner is written in a session of its own, since with several
# corners loaded every model gets the slow clock-to-output. The
# constraints come without the port drivers, whose delay the model would
# otherwise count into every arc.

set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl

if {[llength $corners] != 1} {
    error "views: one corner a session, not $corners"
}
set corner [lindex $corners 0]
set views  [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
file mkdir $views

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints_after_tree
report_corners $corner

write_timing_model -corner $corner -library_name ${top}_$corner $views/${top}_$corner.lib

# The kit has one set of extraction rules for every corner, so the
# abstract and the parasitics come from the slow corner's session alone.
if {$corner eq "SS"} {
    write_abstract_lef $views/$top.lef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/$top.spef
}
