# ============================================================================
# hold_fix.tcl : last hold misses mended on the routed layout
# ============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Settings
# ============================================================================
# Hold is repaired to 15 ps on global routes, and detailed routing and the
# clk_reg trim took a few endpoints down to 2 ps at FF (run 26), where
# sign-off read about 2 ps less than the flow. Endpoints under the floor
# get the smallest delay cell that covers the gap at FF, where setup
# leaves room for it.
set hold_floor   10
set setup_room   40
set delay_cells  {HB1xp67_ASAP7_75t_L 12 HB2xp67_ASAP7_75t_L 25 HB3xp67_ASAP7_75t_L 40 HB4xp67_ASAP7_75t_L}

proc extract {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
    read_constraints_after_tree
}

extract
report_corners routed

# ============================================================================
# Endpoints under the floor
# ============================================================================
set misses {}
foreach path [find_timing_paths -path_delay min -scenes FF -group_path_count 200 -slack_max $hold_floor] {
    set pin   [get_property $path endpoint]
    set slack [get_property $path slack]
    lappend misses [list [get_full_name $pin] $slack]
}
set misses [lsort -unique -index 0 $misses]
puts "hold_fix: [llength $misses] endpoints under $hold_floor ps at FF"

global_route -start_incremental
set added {}
set touched {}
foreach miss $misses {
    lassign $miss name slack
    set pin   [get_pins $name]
    set setup [get_property $pin slack_max]
    set need  [expr {$hold_floor - $slack}]
    foreach {cell reach} $delay_cells {
        if {$reach eq "" || $need <= $reach} break
    }
    if {![string is double -strict $setup] || $setup < $reach + $setup_room} {
        puts [format "hold_fix: %s at %.1f ps kept, setup %s ps leaves no room" $name $slack $setup]
        continue
    }
    set inst  [[$block findITerm [string map {\\ {}} $name]] getInst]
    set box   [$inst getBBox]
    set net   [[$block findITerm [string map {\\ {}} $name]] getNet]
    lappend touched [$net getName]
    insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name hold_fix -net_name hold_fixed
    puts [format "hold_fix: %s at %.1f ps gets %s" $name $slack $cell]
}

# ============================================================================
# Legal places and routes
# ============================================================================
# Only the new cells move into legal places. The nets they split are
# routed again.
set locked {}
foreach inst [$block getInsts] {
    if {[string match hold_fix* [$inst getName]]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $build/5_4_hold_drc.rpt -droute_end_iter 64 -verbose 1
puts "hold_fix: [llength $added] delay cells, [drt::detailed_route_num_drvs] violations after detailed routing"

extract
report_corners mended
save_stage 5_4_hold
