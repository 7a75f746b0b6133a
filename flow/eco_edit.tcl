# ============================================================================
# eco_edit.tcl : late change placed, clocked and stitched on the base
# ============================================================================
# Starts from the routed base (START_DB). ECO_PATCH names the netlist patch
# and ECO_CHAINS the chain order that this stage writes.

source [file dirname [info script]]/eco_setup.tcl

# ============================================================================
# Settings
# ============================================================================
set patch_file        $::env(ECO_PATCH)
set chain_file        $::env(ECO_CHAINS)

# Nets with more loads than this (resets, enables) do not pull a new cell
# towards their loads, unless the cell has no other net.
set pull_fanout       24

# A new cell that legalization takes farther than this from its place
# beside its neighbours stops the stage.
set placement_reach   25.0

set arbiter_gate      u_gate_arbiter
set clock_gate_output GCLK
set flop_clock_pin    CLK

array set twin $scan_twins

# ============================================================================
# Base as routed
# ============================================================================
remove_fillers
take_snapshot
puts "eco: [dict size $start_cells] cells in the base without fill"

# ============================================================================
# Patch
# ============================================================================
# The router follows every edit from here on and routes the touched nets
# again at the end of the session. The patch runs in a scope of its own,
# so that its variables leave the stage's alone.
global_route -start_incremental

apply {{file} {source $file}} $patch_file

note_changes
set new_cells [lmap name [dict keys $eco_cells] {$block findInst $name}]
set removed 0
dict for {name record} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
if {![llength $new_cells]} {
    error "eco: the patch adds no cell"
}
puts "eco: the patch adds [llength $new_cells] cells, removes $removed and touches [dict size $eco_nets] nets"

# ============================================================================
# Spare cells
# ============================================================================
# The patch may take no spare cell away. A dont_touch cell whose pins the
# patch moved to other nets is cleared of dont_touch, and no other.
dict for {name record} $start_cells {
    if {[string match spare_* $name] && [$block findInst $name] eq "NULL"} {
        error "eco: the patch removed the spare cell $name"
    }
}
set cleared 0
dict for {name record} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isDoNotTouch]} continue
    if {[pin_nets $inst] ne [lindex $record 3]} {
        $inst setDoNotTouch 0
        puts "eco: [$inst getName] reconnected, dont_touch cleared"
        incr cleared
    }
}
puts "eco: dont_touch cleared on $cleared reconnected cells"

# ============================================================================
# New flops as scan flops
# ============================================================================
# A flop of the patch that is not yet a scan flop becomes its scan twin
# under its own name, on its own nets.
set new_flops {}
set placed_cells {}
foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(D(?:FF|HL|LL)\w*)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
        if {![info exists twin($base)]} {
            error "eco: [$inst getName] is a $master, which has no scan twin"
        }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster $twin($base)_ASAP7_75t_$vt] $name]
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        set master [[$inst getMaster] getName]
    }
    if {[string match SDFH* $master]} {
        lappend new_flops $inst
    }
    lappend placed_cells $inst
}
set new_cells $placed_cells
puts "eco: [llength $new_flops] new flops"

# ============================================================================
# Arbiter clock leaves
# ============================================================================
# Each new flop is clocked from the arbiter clock gate of its own bank
# slice: the gate whose name shares the longest hierarchy prefix with the
# flop.
set arbiter_gates {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *.$arbiter_gate.* $name]} {
        lappend arbiter_gates [list $name $inst]
    }
}
puts "eco: [llength $arbiter_gates] arbiter clock gates"

foreach flop $new_flops {
    set name  [string map {\\ {}} [$flop getName]]
    set parts [split $name .]
    set gate  ""
    for {set depth [expr {[llength $parts] - 1}]} {$depth > 0 && $gate eq ""} {incr depth -1} {
        set prefix "[join [lrange $parts 0 [expr {$depth - 1}]] .]."
        set found {}
        foreach candidate $arbiter_gates {
            if {[string first $prefix [lindex $candidate 0]] == 0} {
                lappend found [lindex $candidate 1]
            }
        }
        if {[llength $found] == 1} {
            set gate [lindex $found 0]
        } elseif {[llength $found] > 1} {
            break
        }
    }
    if {$gate eq ""} {
        error "eco: no arbiter clock gate of its own slice for $name"
    }
    set leaf  [[$gate findITerm $clock_gate_output] getNet]
    set clock [$flop findITerm $flop_clock_pin]
    set old   [$clock getNet]
    if {$old ne "NULL"} {
        $clock disconnect
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
    $clock connect $leaf
    dict set held_nets [$leaf getName] 1
    puts "eco: $name on [$leaf getName] of [string map {\\ {}} [$gate getName]]"
}

# ============================================================================
# Placement beside the neighbours
# ============================================================================
# Each new cell goes to the mean place of the cells that it connects to,
# taken net by net. Cells that connect only to other new cells wait until
# those are placed.
proc pull_point {inst fanout} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > $fanout} continue
        set net_xs {}
        set net_ys {}
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} continue
            set box [$other getBBox]
            lappend net_xs [$box xCenter]
            lappend net_ys [$box yCenter]
        }
        if {[llength $net_xs]} {
            lappend xs [expr {[tcl::mathop::+ {*}$net_xs] / double([llength $net_xs])}]
            lappend ys [expr {[tcl::mathop::+ {*}$net_ys] / double([llength $net_ys])}]
        }
    }
    if {![llength $xs]} {
        return {}
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
         [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

set waiting $new_cells
set targets [dict create]
set fanout  $pull_fanout
while {[llength $waiting]} {
    set later {}
    foreach inst $waiting {
        set point [pull_point $inst $fanout]
        if {![llength $point]} {
            lappend later $inst
            continue
        }
        set master [$inst getMaster]
        lassign $point x y
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        dict set targets [$inst getName] $point
    }
    if {[llength $later] == [llength $waiting]} {
        if {$fanout > $pull_fanout} {
            error "eco: [llength $later] new cells connect to no placed cell, first [[lindex $later 0] getName]"
        }
        set fanout [llength [$block getInsts]]
    }
    set waiting $later
}

legalize

set farthest 0.0
foreach inst $new_cells {
    lassign [center $inst] x y
    lassign [dict get $targets [$inst getName]] tx ty
    set distance [um [expr {abs($x - $tx) + abs($y - $ty)}]]
    if {$distance > $farthest} {
        set farthest $distance
        set worst [$inst getName]
    }
}
puts [format "eco: new cells legalized at most %.2f um from their neighbours' mean (%s)" $farthest $worst]
if {$farthest > $placement_reach} {
    error "eco: $worst was placed [format %.1f $farthest] um from its neighbours"
}

# ============================================================================
# Scan chains as stitched
# ============================================================================
proc path_cell {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# The next flop or scan output along a scan path from a net
proc next_stop {net {depth 0}} {
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "SI"} {
            return [list flop $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    if {$depth > 32} {
        return {}
    }
    foreach load [$net getITerms] {
        if {[$load isOutputSignal] || ![path_cell [$load getInst]]} continue
        foreach out [[$load getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set found [next_stop [$out getNet] [expr {$depth + 1}]]
                if {[llength $found]} {
                    return $found
                }
            }
        }
    }
    return {}
}

# The pin at which a scan input or output is joined to the flop before
# it: from the sink back through buffers and inverters that serve it
# alone, but never through a port's own buffer. Moving that pin moves the
# whole scan connection with its hold buffers.
proc scan_entry {sink} {
    while 1 {
        set net [$sink getNet]
        set sinks [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr sinks
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$sinks != 1 || $driver eq "" || ![path_cell $driver]} {
            return $sink
        }
        set input [$driver findITerm A]
        if {[llength [[$input getNet] getBTerms]]} {
            return $sink
        }
        set sink $input
    }
}

proc rewire {pin net} {
    if {[$pin getNet] eq $net} {
        return 0
    }
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    $pin connect $net
    return 1
}

proc scan_output_net {flop} {
    set output [$flop findITerm QN]
    set net    [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_QN"]
        $output connect $net
    }
    return $net
}

# Each flop keeps the flop before it, or the chain's scan input, and each
# scan output the flop that drives it, so that restitching can tell which
# connections changed.
set chain_count [expr {$scan_chain_reg + 1}]
set entry       [dict create]
set scan_source [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set chains($chain) {}
    set previous "scan_in $chain"
    set stop [next_stop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[lindex $stop 0] eq "flop"} {
        set flop [lindex $stop 1]
        if {[dict exists $scan_source $flop]} {
            error "eco: [$flop getName] is met twice in the base chains"
        }
        lappend chains($chain) $flop
        dict set entry  $flop [scan_entry [$flop findITerm SI]]
        dict set scan_source $flop $previous
        set previous $flop
        set stop [next_stop [[$flop findITerm QN] getNet]]
    }
    if {$stop ne [list port "scan_out\[$chain\]"]} {
        error "eco: chain $chain of the base ends at '$stop'"
    }
    set first_net($chain)  [[dict get $entry [lindex $chains($chain) 0]] getNet]
    set last_entry($chain) [scan_entry [$block findBTerm "scan_out\[$chain\]"]]
    set last_flop($chain)  $previous
}

# ============================================================================
# New flops into the nearest chain
# ============================================================================
# Each new flop goes between the two neighbours of a clk_core chain whose
# scan wire it lengthens least.
foreach flop $new_flops {
    lassign [center $flop] x y
    set best ""
    for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
        set previous ""
        set index 0
        foreach member $chains($chain) {
            lassign [center $member] mx my
            if {$previous ne ""} {
                lassign $previous px py
                set added [expr {abs($x - $px) + abs($y - $py) + abs($mx - $x) + abs($my - $y)
                                 - abs($mx - $px) - abs($my - $py)}]
                if {$best eq "" || $added < [lindex $best 0]} {
                    set best [list $added $chain $index]
                }
            }
            set previous [list $mx $my]
            incr index
        }
    }
    lassign $best added chain index
    set chains($chain) [linsert $chains($chain) $index $flop]
    dict set entry $flop [$flop findITerm SI]
    set enable [[[lindex $chains($chain) [expr {$index + 1}]] findITerm SE] getNet]
    rewire [$flop findITerm SE] $enable
    dict set held_nets [$enable getName] 1
    puts [format "eco: %s into chain %d at place %d, %.1f um more scan wire" \
              [$flop getName] $chain $index [um $added]]
}

# ============================================================================
# Chains balanced again
# ============================================================================
# The clk_core chains are bands from south to north. A chain starts at the
# west end of its band's upper half and ends at the west end of its lower
# half, so its first flops lie next to the last flops of the chain above.
# The lengths that move the fewest flops across the band boundaries are
# chosen by dynamic programming, then each boundary moves: flops from the
# start of a chain to the end of the one above, or from the end of the
# chain above to the start of this one.
set total 0
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    incr total [llength $chains($chain)]
}
set short [expr {$total / $scan_chains_core}]
set extra [expr {$total % $scan_chains_core}]

# cost(chain, long chains so far) with the choice that reached it
set cost(0,0) 0
set counted 0
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    incr counted [llength $chains($chain)]
    for {set used 0} {$used <= $extra} {incr used} {
        if {![info exists cost($chain,$used)]} continue
        foreach longer {0 1} {
            set next [expr {$used + $longer}]
            if {$next > $extra} continue
            set shift [expr {$counted - ($chain + 1) * $short - $next}]
            set value [expr {$cost($chain,$used) + abs($shift)}]
            set key   [expr {$chain + 1}],$next
            if {![info exists cost($key)] || $value < $cost($key)} {
                set cost($key) $value
                set came($key) $longer
            }
        }
    }
}
set used $extra
for {set chain $scan_chains_core} {$chain > 0} {incr chain -1} {
    set longer $came($chain,$used)
    set target([expr {$chain - 1}]) [expr {$short + $longer}]
    incr used -$longer
}

set counted 0
set wanted 0
for {set chain 0} {$chain < $scan_chains_core - 1} {incr chain} {
    incr counted [llength $chains($chain)]
    incr wanted $target($chain)
    set shift [expr {$counted - $wanted}]
    set above [expr {$chain + 1}]
    if {$shift > 0} {
        set moved [lrange $chains($chain) 0 [expr {$shift - 1}]]
        set chains($chain) [lrange $chains($chain) $shift end]
        set chains($above) [concat $chains($above) $moved]
    } elseif {$shift < 0} {
        set shift [expr {-$shift}]
        set keep  [expr {[llength $chains($above)] - $shift}]
        set moved [lrange $chains($above) $keep end]
        set chains($above) [lrange $chains($above) 0 [expr {$keep - 1}]]
        set chains($chain) [concat $moved $chains($chain)]
    }
    set counted $wanted
    if {$shift} {
        puts "eco: $shift flops move across the boundary of chains $chain and $above"
    }
}

# ============================================================================
# Restitching
# ============================================================================
# Only the scan connections whose source changed are moved.
set rewired 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous "scan_in $chain"
    set source   $first_net($chain)
    foreach flop $chains($chain) {
        if {![dict exists $scan_source $flop] || [dict get $scan_source $flop] ne $previous} {
            incr rewired [rewire [dict get $entry $flop] $source]
        }
        set previous $flop
        set source   [scan_output_net $flop]
    }
    if {$last_flop($chain) ne $previous} {
        incr rewired [rewire $last_entry($chain) $source]
    }
}
puts "eco: $rewired scan connections rewired"

set order [open $chain_file w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set line "scan: chain $chain holds [llength $chains($chain)] flops"
    puts $line
    puts $order $line
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index 0
    foreach flop $chains($chain) {
        puts $order "order: $chain $index [string map {\\ {}} [$flop getName]]"
        incr index
    }
}
close $order

# ============================================================================
# Routes of the edits
# ============================================================================
# Closing the session routes the touched nets globally. Their detailed
# wires are gone, and timing waits for the detailed route.
global_route -end_incremental

note_changes
set moved [moved_cells]
puts "eco: [dict size $eco_cells] cells added, [llength $moved] base cells moved, $removed removed"
puts "eco: [dict size $eco_nets] nets touched"
if {[llength $moved]} {
    error "eco: base cells moved, first [lindex $moved 0]"
}
foreach name [dict keys $eco_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_connect
check_supplies eco
check_placement -verbose
report_design_area

write_record
save_stage eco_1_edit
