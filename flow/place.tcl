# ============================================================================
# place.tcl : port buffers, repair and legal placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]

# ============================================================================
# Repair
# ============================================================================
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Ports under case analysis get no buffer from buffer_ports.
insert_buffer -buffer_cell $port_buffer -net test_mode -buffer_name test_mode_buffer -net_name test_mode_buffered
estimate_parasitics -placement
repair_design

# ============================================================================
# Legal placement
# ============================================================================
detailed_placement
improve_placement
check_placement -verbose
write_spare_flops

# New buffers join the supply nets like every other cell.
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "place: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}

# ============================================================================
# Constraints
# ============================================================================
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    > $build/3_4_check_setup.rpt
set report [open $build/3_4_check_setup.rpt]
set findings [string trim [read $report]]
close $report
if {$findings ne ""} {
    error "place: the constraints leave paths open, see $build/3_4_check_setup.rpt"
}

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/3_4_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_4_electrical.rpt
report_design_area

write_verilog -remove_cells [list $tap_master] $build/3_4_place.v
save_stage 3_4_place
