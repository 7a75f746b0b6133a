# ============================================================================
# eco_setup.tcl : design, corners and change record of the ECO stages
# ============================================================================
# ECO_RECORD names the file in which the stages pass on the cells that the
# change added, the nets that it touched and the nets that repair must
# leave alone.

set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/starved.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# The metal-only stage keeps no record.
set record_file [expr {[info exists ::env(ECO_RECORD)] ? $::env(ECO_RECORD) : ""}]

proc um {value} {
    expr {double($value) / $::dbu}
}

proc center {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

# ============================================================================
# Change record
# ============================================================================
# Each line holds a kind (cell, net or held) and a name.
set eco_cells    [dict create]
set eco_nets     [dict create]
set held_nets    [dict create]
set record_cells [dict create]
set record_nets  [dict create]

proc read_record {} {
    set source [open $::record_file]
    foreach line [split [read $source] \n] {
        if {$line eq ""} continue
        lassign $line kind name
        switch $kind {
            cell { dict set ::record_cells $name 1 }
            net  { dict set ::record_nets  $name 1 }
            held { dict set ::held_nets    $name 1 }
            default { error "eco: unknown line '$line' in $::record_file" }
        }
    }
    close $source
}

proc write_record {} {
    set target [open $::record_file w]
    foreach {kind names} [list cell $::eco_cells net $::eco_nets held $::held_nets] {
        foreach name [lsort [dict keys $names]] {
            puts $target [list $kind $name]
        }
    }
    close $target
}

# ============================================================================
# Cells at the start of a stage
# ============================================================================
# Each cell is recorded with its place, master and pin nets, so that a
# stage can tell what it added, rewired or moved.
proc pin_nets {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $pins
}

proc take_snapshot {} {
    set ::start_cells [dict create]
    foreach inst [$::block getInsts] {
        dict set ::start_cells [$inst getName] [list [$inst getOrigin] [$inst getOrient] \
                                                   [[$inst getMaster] getName] [pin_nets $inst]]
    }
}

# The change is what the record of the stage before holds, the cells added
# since the snapshot with their nets, and the nets of every pin that was
# moved to another net or whose cell was removed.
proc note_changes {} {
    set ::eco_cells $::record_cells
    set ::eco_nets  $::record_nets
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name] || [dict exists $::eco_cells $name]} {
            dict set ::eco_cells $name 1
            foreach {pin net} [pin_nets $inst] {
                if {$net ne ""} {
                    dict set ::eco_nets $net 1
                }
            }
            continue
        }
        set now [pin_nets $inst]
        set was [lindex [dict get $::start_cells $name] 3]
        if {$now eq $was} continue
        foreach {pin net} $now {pin old} $was {
            if {$net eq $old} continue
            foreach changed [list $net $old] {
                if {$changed ne ""} {
                    dict set ::eco_nets $changed 1
                }
            }
        }
    }
    dict for {name record} $::start_cells {
        if {[$::block findInst $name] ne "NULL"} continue
        foreach {pin net} [lindex $record 3] {
            if {$net ne ""} {
                dict set ::eco_nets $net 1
            }
        }
    }
    foreach name [dict keys $::eco_nets] {
        if {[$::block findNet $name] eq "NULL"} {
            dict unset ::eco_nets $name
        }
    }
    foreach name [dict keys $::eco_cells] {
        if {[$::block findInst $name] eq "NULL"} {
            dict unset ::eco_cells $name
        }
    }
}

# Cells of the start that are not part of the change but changed place,
# orientation or master
proc moved_cells {} {
    set moved {}
    dict for {name record} $::start_cells {
        if {[dict exists $::eco_cells $name] || [dict exists $::cone_cells $name]} continue
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        lassign $record origin orient master
        if {[$inst getOrigin] ne $origin || [$inst getOrient] ne $orient ||
            [[$inst getMaster] getName] ne $master} {
            lappend moved $name
        }
    }
    return $moved
}

# ============================================================================
# Legal places for the change alone
# ============================================================================
# Every other cell that the placer could move is locked around the
# legalization and placed again after it.
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::cone_cells $name] &&
            [[$inst getMaster] getName] ne [lindex [dict get $::start_cells $name] 2]} continue
        if {![dict exists $::eco_cells $name] && [dict exists $::start_cells $name] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# ============================================================================
# Repair held to the change
# ============================================================================
# Every other cell and net is marked untouchable, so that a repair can only
# size the new cells and buffer the touched nets. The clock leaves and
# scan enables that took a new flop are held as well, since they gained
# one load only. Returns what it marked, for release_base.
proc hold_base {} {
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_cells $name] && ![dict exists $::cone_cells $name] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    set free 0
    foreach net [$::block getNets] {
        set name [$net getName]
        if {([dict exists $::eco_nets $name] || [dict exists $::cone_nets $name]) && ![dict exists $::held_nets $name]} {
            incr free
        } elseif {![$net isSpecial] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    puts "eco: repair held to [dict size $::eco_cells] cells and $free nets"
    return $held
}

proc release_base {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# ============================================================================
# Cone of the starved bits
# ============================================================================
# The level registers, the gates on their way to each lane's starved bit
# and the logic that the bit reaches up to registers, clock gates and
# macros. Repair may size these cells and buffer their nets as well,
# because the metal-only change needs slack on every path through the bit
# and the change's own cells alone could not give it.
set cone_cells [dict create]
set cone_nets  [dict create]

proc mark_starved_cone {} {
    set ::cone_cells [dict create]
    set ::cone_nets  [dict create]
    foreach {lane gate} [starved_gates] {
        set insts {}
        foreach iterm [[$::block findInst $gate] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                lappend insts [$driver getInst]
                if {![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} break
                set net [[[$driver getInst] findITerm A] getNet]
            }
        }
        foreach cell [get_fanout -from [get_pins [string map {\\ {}} $gate]/Y] -flat -only_cells] {
            if {[get_full_name $cell] ne ""} {
                lappend insts [$::block findInst [get_full_name $cell]]
            }
        }
        foreach inst $insts {
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [string match ICG* $master]} continue
            if {[string match SDFH* $master] && ![string match *u_read_ahead.level* [$inst getName]]} continue
            dict set ::cone_cells [$inst getName] 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    dict set ::cone_nets [[$iterm getNet] getName] 1
                }
            }
        }
    }
    puts "eco: [dict size $::cone_cells] cells and [dict size $::cone_nets] nets on the paths through the starved bits"
}

# Data pins of flops and macros on the touched nets, by name
proc touched_endpoints {} {
    set pins [dict create]
    foreach name [dict keys $::eco_nets] {
        foreach iterm [[$::block findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [string match SDFH* [[$inst getMaster] getName]]} {
                dict set pins $iterm "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

# ============================================================================
# Supply pins
# ============================================================================
proc check_supplies {stage} {
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                error "$stage: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
}

