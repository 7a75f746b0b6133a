# ============================================================================
# eco_route.tcl : detailed route and repair of the late change
# ============================================================================

source [file dirname [info script]]/eco_setup.tcl

# ============================================================================
# Settings
# ============================================================================
set rounds            4

# The base repairs hold to 15 ps. The change aims at 5 ps, because every
# delay cell counts against its limit of added instances. Setup repair
# may only size the new cells and buffer the touched nets, and what it
# leaves stays. It aims at 60 ps, because every path through a lane's
# starved bit must keep 50 ps at SS for a later metal-only change, which
# can neither size nor buffer.
set hold_margin       5
set setup_margin      60
set starved_goal      50

# Endpoints that the repair left short of hold get a delay cell, the
# smallest whose delay at the fast corner covers the miss.
set delay_cells       {HB1xp67_ASAP7_75t_L 12 HB2xp67_ASAP7_75t_L 25 HB3xp67_ASAP7_75t_L 40 HB4xp67_ASAP7_75t_L}

read_record
take_snapshot
note_changes

# ============================================================================
# Detailed route
# ============================================================================
# The router keeps every sound wire and draws the touched nets anew. A pin
# that the new wires leave without access (DRT-1231) lies on a net that was
# not touched: that net loses its wires too and the route runs once more.
proc route {round} {
    set report $::build/eco_2_route_drc.rpt
    if {![catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]} {
        return
    }
    if {![regexp {DRT-1231|access point} $message]} {
        error $message
    }
    set nets {}
    foreach word [regexp -all -inline {\S+/\S+} $message] {
        set iterm [$::block findITerm [string trim $word {.,;:'"()}]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    if {![llength $nets]} {
        error "eco: round $round, no pin found in '$message'"
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco: round $round, wires of [$net getName] removed for pin access"
    }
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}

proc extract {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
    read_constraints_after_tree
}

proc worst_slack {kind} {
    with_output_to_variable text [list report_worst_slack -[expr {$kind eq "hold" ? "min" : "max"}] -digits 2]
    lindex [regexp -inline -- {-?\d+\.\d+} $text] 0
}

# Touched endpoints that miss hold, as {iterm pin slack}
proc hold_misses {} {
    set found {}
    dict for {iterm name} [touched_endpoints] {
        set pin   [get_pins $name]
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < 0} {
            lappend found [list $iterm $pin $slack]
        }
    }
    return $found
}

# ============================================================================
# Rounds
# ============================================================================
for {set round 1} {1} {incr round} {
    route $round
    puts "eco: round $round, [drt::detailed_route_num_drvs] violations after detailed routing"
    extract
    report_corners "round $round"

    set setup [worst_slack setup]
    set hold  [worst_slack hold]
    set hold_misses [hold_misses]
    if {$round == 1} {
        mark_starved_cone
    }
    set starved [starved_slack [starved_gates] max]
    puts "eco: round $round, worst setup $setup ps, worst hold $hold ps, [llength $hold_misses] touched endpoints miss hold"
    puts "eco: round $round, worst setup through the starved bits $starved ps"
    set starved_met [expr {$starved >= $starved_goal}]
    if {$setup >= 0 && $hold >= 0 && $starved_met} break
    if {$setup >= 0 && $starved_met && ![llength $hold_misses]} {
        puts "eco: the hold misses lie outside the change"
        break
    }
    if {$round == $rounds} {
        puts "eco: the change still misses timing after $rounds rounds"
        break
    }

    # Repair on the extracted wires, held to the change. From the second
    # round on, hold misses that the repair left get delay cells.
    global_route -start_incremental
    set held [hold_base]
    if {$round == 1} {
        repair_design
        repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
            -skip_cell_moves -skip_placing_again -skip_last_gasp -skip_gate_cloning
    } else {
        foreach miss $hold_misses {
            lassign $miss iterm pin slack
            set need [expr {$hold_margin - $slack}]
            foreach {cell reach} $delay_cells {
                if {$reach eq "" || $need <= $reach} break
            }
            lassign [center [$iterm getInst]] x y
            insert_buffer -buffer_cell $cell -load_pins $pin -location [list [um $x] [um $y]] \
                -buffer_name eco_hold -net_name eco_hold
            puts [format "eco: round %d, %s misses hold by %.1f ps and gets %s" \
                      $round [get_full_name $pin] [expr {-$slack}] $cell]
        }
        if {$setup < 0 || !$starved_met} {
            repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp \
                -skip_gate_cloning
        }
    }
    release_base $held
    note_changes
    legalize
    global_connect
    global_route -end_incremental
}

# ============================================================================
# Result
# ============================================================================
note_changes
set moved [moved_cells]
if {[llength $moved]} {
    error "eco: cells outside the change moved, first [lindex $moved 0]"
}
puts "eco: [dict size $eco_cells] cells in the change, [dict size $eco_nets] nets touched"
foreach {lane gate} [starved_gates] {
    puts "eco: lane $lane starved bit from $gate"
}
check_supplies eco
check_placement -verbose

report_corners routed
report_tns
report_tns -min
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $build/eco_2_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $build/eco_2_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco_2_electrical.rpt
report_design_area

save_stage eco_2_route
