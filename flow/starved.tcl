# ============================================================================
# starved.tcl : the starved bit of each lane and its slack
# ============================================================================
# Sourced by the ECO and metal-only stages and by the path report, once the
# design is loaded.

# ============================================================================
# Level register
# ============================================================================
proc level_flop {lane bit} {
    set pattern [format {^g_stream\[%d\]\.u_lane\.u_read_ahead\.level\[%d\]} $lane $bit]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            return $inst
        }
    }
    error "starved: no level\[$bit\] register in lane $lane"
}

# Nets that carry a flop's inverted output, directly or through buffers
# and inverter pairs
proc level_copies {flop} {
    set copies [dict create]
    set todo [list [list [[$flop findITerm QN] getNet] 0 0]]
    while {[llength $todo]} {
        lassign [lindex $todo 0] net inverted depth
        set todo [lrange $todo 1 end]
        if {$net eq "NULL"} continue
        if {!$inverted} {
            dict set copies [$net getName] 1
        }
        if {$depth >= 4} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            set output [[$iterm getInst] findITerm Y]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend todo [list [$output getNet] $inverted [expr {$depth + 1}]]
            } elseif {[regexp {^INV} $master]} {
                lappend todo [list [$output getNet] [expr {!$inverted}] [expr {$depth + 1}]]
            }
        }
    }
    return $copies
}

# ============================================================================
# Starved gate
# ============================================================================
# The gate that makes a lane's starved bit is a cell of the change or a
# spare that reads copies of the inverted level[4] and level[3]. Returns
# {lane gate} pairs, and fails unless each lane has exactly one.
proc starved_gates {} {
    set block [ord::get_db_block]
    set found {}
    for {set lane 0} {$lane < 4} {incr lane} {
        set high [level_copies [level_flop $lane 4]]
        set low  [level_copies [level_flop $lane 3]]
        set gates {}
        dict for {name -} $high {
            foreach iterm [[$block findNet $name] getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(eco|spare)_} [$inst getName]]} continue
                if {![regexp {^(AND2|OA21)} [[$inst getMaster] getName]]} continue
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal] && [$other getNet] ne "NULL" &&
                        [dict exists $low [[$other getNet] getName]]} {
                        lappend gates [$inst getName]
                    }
                }
            }
        }
        set gates [lsort -unique $gates]
        if {[llength $gates] != 1} {
            error "starved: lane $lane has [llength $gates] gates for its starved bit ($gates)"
        }
        lappend found $lane [lindex $gates 0]
    }
    return $found
}

# Worst slack in ps of the paths through each lane's starved bit, max for
# setup and min for hold
proc starved_slack {gates kind} {
    set worst ""
    foreach {lane gate} $gates {
        set slack [get_property [get_pins [string map {\\ {}} $gate]/Y] slack_$kind]
        if {![string is double -strict $slack]} {
            error "starved: no $kind slack through $gate/Y"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
