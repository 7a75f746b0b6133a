# ============================================================================
# route.tcl : global route with antenna repair, then detailed route
# ============================================================================
# ROUTE_STEP global starts from the clock tree, detailed from the global
# route, each with its own database.

set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl

set block [ord::get_db_block]
set step  $::env(ROUTE_STEP)

# ============================================================================
# Settings
# ============================================================================
# A quarter of every signal layer is held back in global routing for the
# detailed router's vias and pin access.
set layer_adjustment  0.25
set hold_margin       15

# The first global route may leave an edge over its held-back capacity
# while free tracks remain, and its congestion report keeps that mark.
# The route after repair is the one kept, and its table in the log gives
# the overflow that counts (runs/2026-12-20_overflow.rst). Detailed
# routing starts only where the worst setup and hold slack of the global
# route lie within these of the targets.
set judge_setup       -20
set judge_hold        -5

proc setup_slack {} {
    with_output_to_variable text {report_worst_slack -max -digits 2}
    lindex [regexp -inline -- {-?\d+\.\d+} $text] 0
}

proc hold_slack {} {
    with_output_to_variable text {report_worst_slack -min -digits 2}
    lindex [regexp -inline -- {-?\d+\.\d+} $text] 0
}

# ============================================================================
# Global route
# ============================================================================
if {$step eq "global"} {
    set_global_routing_layer_adjustment $signal_layer_low-$signal_layer_high $layer_adjustment

    global_route -congestion_report_file $build/5_1_congestion.rpt -verbose
    estimate_parasitics -global_routing
    read_constraints_after_tree
    report_corners routed

    # Repair on the global routes, at both corners
    global_route -start_incremental
    repair_timing -setup -hold -hold_margin $hold_margin
    buffer_bare_ports
    detailed_placement
    global_connect
    global_route -end_incremental -verbose

    # Antennas are checked and repaired where the technology LEF has rules.
    # ASAP7's has none, and the checker refuses to run without them.
    set rules 0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer hasDefaultAntennaRule]} {
            incr rules
        }
    }
    set antennas 0
    if {$rules} {
        set antennas [check_antennas -report_file $build/5_1_antenna.rpt]
        if {$antennas > 0} {
            repair_antennas -jumper_only
            set antennas [check_antennas -report_file $build/5_1_antenna.rpt]
        }
        puts "route: $antennas antenna violations after repair"
    } else {
        puts "route: the technology has no antenna rules, so none are checked"
    }

    estimate_parasitics -global_routing
    read_constraints_after_tree
    report_corners repaired
    report_tns
    report_tns -min
    report_design_area
    report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $build/5_1_setup.rpt
    report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $build/5_1_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_1_electrical.rpt

    save_stage 5_1_grt
}

# ============================================================================
# Judgement
# ============================================================================
# The global route's slack, kept for the detailed step
if {$step eq "global"} {
    set judge [open $build/5_1_grt.judge w]
    puts $judge "setup [setup_slack] hold [hold_slack] antennas $antennas"
    close $judge
}

if {$step eq "detailed"} {
    set source [open $build/5_1_grt.judge]
    set judged [string trim [read $source]]
    close $source
    set setup    [dict get $judged setup]
    set hold     [dict get $judged hold]
    set antennas [dict get $judged antennas]
    puts "route: global route with setup $setup ps, hold $hold ps, $antennas antenna violations"
    if {$setup < $judge_setup || $hold < $judge_hold || $antennas > 0} {
        error "route: the global route is not fit for detailed routing"
    }

# ============================================================================
# Detailed route
# ============================================================================
    detailed_route \
        -output_drc     $build/5_2_route_drc.rpt \
        -droute_end_iter 64 \
        -verbose        1

    puts "route: [drt::detailed_route_num_drvs] violations after detailed routing"

    save_stage 5_2_route
}
