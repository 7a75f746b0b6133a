# ============================================================================
# metal_edit.tcl : metal-only change of the starved threshold
# ============================================================================
# Starts from the routed ECO revision (START_DB). Each lane's starved bit
# moves from the ECO's AND2 onto the OA21 spare of its level-register
# cluster, which also reads level[2]. Only connections change: no cell is
# added, moved, removed or resized, and the fill stays.

source [file dirname [info script]]/eco_setup.tcl

set spare_gate_kind oa21_drive

proc extract {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
    read_constraints_after_tree
}

proc report_starved {when} {
    set gates [starved_gates]
    puts [format "metal: %s, starved bits from %s, worst setup %.1f ps, worst hold %.1f ps" $when \
              [join [lmap {lane gate} $gates {set gate}] ", "] \
              [starved_slack $gates max] [starved_slack $gates min]]
}

# ============================================================================
# Start
# ============================================================================
extract
report_starved before
take_snapshot
set start_gates [starved_gates]

# The extracted wires do not know the pins about to join their nets, so
# estimates stand in until the change is routed and extracted again.
estimate_parasitics -placement

# ============================================================================
# Connections
# ============================================================================
# level < 12 is level[4]' & (level[3]' + level[2]'), one OA21 in place of
# the AND2 of level[4]' and level[3]'. The spare takes the very nets that
# the AND2 read, so no stage is added on their paths, and level[2]' from
# the flop. The AND2 leaves the logic with its inputs on the cluster's tie.
global_route -start_incremental

set touched {}
foreach {lane gate} $start_gates {
    set old   [$block findInst $gate]
    set spare [$block findInst spare_level${lane}_$spare_gate_kind]
    set tie   [$block findNet spare_level${lane}_low]
    if {$spare eq "NULL" || $tie eq "NULL"} {
        error "metal: lane $lane has no spare $spare_gate_kind or tie net in its level cluster"
    }

    set high [level_copies [level_flop $lane 4]]
    set low  [level_copies [level_flop $lane 3]]
    set high_net ""
    set low_net  ""
    foreach iterm [$old getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getNet] getName]
        if {[dict exists $high $name]} {
            set high_net [$iterm getNet]
        } elseif {[dict exists $low $name]} {
            set low_net [$iterm getNet]
        }
    }
    set third_net   [[[level_flop $lane 2] findITerm QN] getNet]
    set starved_net [[$old findITerm Y] getNet]
    if {$high_net eq "" || $low_net eq "" || $third_net eq "NULL" || $starved_net eq "NULL"} {
        error "metal: lane $lane, the nets of $gate are not the level register's"
    }

    $spare setDoNotTouch 0
    $tie setDoNotTouch 0
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    [$spare findITerm A1] connect $low_net
    [$spare findITerm A2] connect $third_net
    [$spare findITerm B]  connect $high_net
    [$spare findITerm Y]  connect $starved_net
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $tie
        }
    }
    $tie setDoNotTouch 1

    foreach net [list $high_net $low_net $third_net $starved_net $tie] {
        lappend touched $net
    }
    puts "metal: lane $lane, [$starved_net getName] from [$spare getName] in place of $gate, dont_touch cleared on [$spare getName]"
}

# ============================================================================
# Routes of the touched nets
# ============================================================================
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "metal: [$net getName] routed again"
}
global_route -end_incremental
detailed_route -output_drc $build/metal_1_edit_drc.rpt -droute_end_iter 64 -verbose 1
puts "metal: [drt::detailed_route_num_drvs] violations after detailed routing"

# ============================================================================
# Nothing placed anew
# ============================================================================
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "metal: $name was added"
    }
    lassign [dict get $start_cells $name] origin orient master
    if {[$inst getOrigin] ne $origin || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
        error "metal: $name moved or changed its master"
    }
    incr count
}
if {$count != [dict size $start_cells]} {
    error "metal: [expr {[dict size $start_cells] - $count}] cells were removed"
}
puts "metal: $count cells, none added, moved, removed or resized"

# ============================================================================
# Result
# ============================================================================
extract
report_starved after
report_corners routed
report_tns
report_tns -min
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $build/metal_1_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $build/metal_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/metal_1_electrical.rpt

save_stage metal_1_edit
