# ============================================================================
# cts.tcl : clock trees, SRAM clock gates and timing repair
# ============================================================================

source [file dirname [info script]]/corners.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Settings
# ============================================================================
set clock_ports       {clk_core clk_reg}
set tree_buffer       BUFx12f_ASAP7_75t_L
set tree_max_skew     25
set tree_max_slew     60

# The SRAM inputs need 50 ps of hold, so each SRAM clock gate is fed from
# the tree net that brings its macro's clock this much before the
# registers. Nets within the reach are ranked with an estimated wire
# delay per um and the measured delay of the gate and its buffer, and the
# best few are tried. With the smallest gate cell of regular threshold,
# which synthesis maps, the gate and its buffer took 70 to 80 ps at SS,
# and no net within the reach was early enough for the banks of stream 3
# (run 33, tree 2); nets from farther away loaded the trunk and made
# every register 50 ps later. The 20 gates are therefore the next size
# up, of low threshold. Seven gates with their wires on one net slowed
# its registers (tree 3), and a tree net with four gates and some 400 um
# of wire to them came out 15 to 20 ps late with all its registers
# (trees 4 and 5). Each gate is therefore fed by a small buffer beside
# the tree net's driver, which carries the long wire instead of the tree
# net (tree 6). With the spare flops held in place the tree came out
# later near the banks of streams 0, 2 and 3, and seven of their gates
# found no net early enough within 160 um among the nets that four
# gates had not yet taken (tree 7, run 35), so the reach is 200 um and a
# net, which now sees only the feed buffers' inputs, takes eight. The
# feed buffers of that tree, of size 4, gave 64 to 111 ps of slew at TT
# at eight of the gates' clock pins, against 60 ps allowed at a clock pin,
# and two banks of stream 3 still found no net early enough within
# 200 um (tree 8, run 35). The feed buffer is therefore of size 16, whose
# input is no larger than that of the tree's buffers, and a gate whose
# clock is still more than the tolerance late tries the nets within the
# far reach too. That tree met the slew at every gate whose wire from the
# feed buffer was at most 135 um long (at most 41 ps at TT), and missed it
# from 160 um on (63 to 115 ps, tree 9, run 35), so a longer wire gets
# repeaters, each piece at most the span.
set sram_hold         50
set sram_leaf_reach   200
set sram_wire_delay   0.5
set sram_trials       5
set sram_gate_trials  8
set sram_gate_cell    ICGx2_ASAP7_75t_L
set sram_net_share    8
set sram_gate_stage   80
set sram_feed_buffer  BUFx16f_ASAP7_75t_L
set sram_far_reach    320
set sram_repeat_span  110
set sram_tolerance    15

set hold_margin       15

# Delay of one buffer ahead of the clk_reg tree, and the most of them
set chain_step        15
set chain_limit       24

# Clock wires are estimated on M5, whose resistance is close to that of
# the layers the tree is routed on.
set_wire_rc -clock -layer M5

# ============================================================================
# SRAM clock gates off the tree
# ============================================================================
# Each macro clock pin has a clock gate of its own, enabled by its port's
# requests. As sinks of the tree builder the gates would put the macros
# on the far ends of the tree, a gate delay late, and the 2,492 macro
# inputs would need hold buffers. So the clock input of each gate that
# drives a macro clock pin is taken off its port's net before the tree is
# built, and hung on the register tree after it, with a buffer between
# the gate and its macro pin, since the smallest gate cell is too weak to
# drive a macro clock pin itself.
set sram_gate_count   20

set port_nets {}
foreach port $clock_ports {
    dict set port_nets [[$block findBTerm $port] getNet] $port
}

set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[dict exists $port_nets $net]} {
            error "cts: macro pin [$inst getName]/[[$iterm getMTerm] getName] is on a clock port's net"
        }
        set drivers {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers $other
            }
        }
        if {[llength $drivers] != 1} continue
        set gate [[lindex $drivers 0] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
            error "cts: the clock gate [$gate getName] drives more than its macro pin"
        }
        set clock [$gate findITerm CLK]
        set input [$clock getNet]
        if {$input eq "NULL" || ![dict exists $port_nets $input]} {
            error "cts: the clock gate [$gate getName] is not clocked from a clock port"
        }
        lappend sram_gates [list $gate $iterm [dict get $port_nets $input]]
        $clock disconnect
        replace_cell [get_cells [$gate getName]] $sram_gate_cell
    }
}
if {[llength $sram_gates] != $sram_gate_count} {
    error "cts: [llength $sram_gates] SRAM clock gates found, expected $sram_gate_count"
}
puts "cts: [llength $sram_gates] SRAM clock gates taken off the ports"

# ============================================================================
# Spare flops off the tree
# ============================================================================
# Spare flops stand in clusters all over the core. As sinks of the tree
# builder they reshaped the whole tree and made it later and wider, so
# they are taken off here and put on the nearest ungated leaf after it.
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match spare_*_flop [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL" || ![dict exists $port_nets $net]} {
        error "cts: spare flop [$inst getName] is not clocked from a clock port"
    }
    lappend spare_flops [list $inst [dict get $port_nets $net]]
    $clock disconnect
}
puts "cts: [llength $spare_flops] spare flops taken off the ports"

# ============================================================================
# Clock trees
# ============================================================================
clock_tree_synthesis \
    -buf_list      $tree_buffer \
    -root_buf      $tree_buffer \
    -max_skew      $tree_max_skew \
    -max_slew      $tree_max_slew

estimate_parasitics -placement

# ============================================================================
# Arrivals
# ============================================================================
proc arrival_of {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc mean_arrival {pins corner} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set time [arrival_of $pin $corner]
        if {$time eq ""} continue
        set total [expr {$total + $time}]
        incr count
    }
    expr {$count ? $total / $count : 0.0}
}

# Clock pins of the edge-triggered registers of a clock, macros and clock
# gates left out
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [$pin instance]
        if {![get_property $cell is_macro] && ![get_property $cell is_memory] &&
            ![get_property $cell is_clock_gate]} {
            lappend pins $pin
        }
    }
    return $pins
}

# ============================================================================
# clk_reg matched to clk_core
# ============================================================================
# clk_reg has a small tree of its own. Buffers of the tree's kind are put
# between its port and its root until it reaches its registers when
# clk_core reaches the core registers that exchange data with them, so
# that both sides of the crossing see the same latency at every corner.
set reg_pins     [register_clock_pins clk_reg]
set reg_outputs  [all_registers -clock clk_reg -output_pins]
set reg_inputs   [all_registers -clock clk_reg -data_pins]
set core_clock_pin {}
foreach pin [register_clock_pins clk_core] {
    dict set core_clock_pin [get_full_name [$pin instance]] $pin
}
set core_crossing {}
foreach pin [concat [get_fanout -from $reg_outputs -endpoints_only] \
                    [get_fanin -to $reg_inputs -startpoints_only]] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $core_clock_pin $name]} {
        lappend core_crossing [dict get $core_clock_pin $name]
    }
}
set core_crossing [lsort -unique $core_crossing]

set reg_bterm  [$block findBTerm clk_reg]
set reg_box    [[lindex [$reg_bterm getBPins] 0] getBBox]
set chain_x    [expr {double([$reg_box xMax]) / $dbu + 3.0}]
set chain_y    [expr {double([$reg_box yMin] + [$reg_box yMax]) / 2 / $dbu}]
set chain      0
while 1 {
    set core_time [mean_arrival $core_crossing SS]
    set reg_time  [mean_arrival $reg_pins SS]
    set gap       [expr {$core_time - $reg_time}]
    puts [format "cts: crossing registers at %.1f ps on clk_core, %.1f ps on clk_reg" $core_time $reg_time]
    if {$gap < $chain_step / 2 || $chain >= $chain_limit} break
    insert_buffer -buffer_cell $tree_buffer -net [$reg_bterm getNet] \
        -location [list [expr {$chain_x + $chain * 1.0}] $chain_y] \
        -buffer_name clk_reg_delay -net_name clk_reg_delayed
    incr chain
    estimate_parasitics -placement
}
puts "cts: $chain buffers added ahead of the clk_reg tree"

# ============================================================================
# SRAM clock leaves
# ============================================================================
# Nets of the tree of one port, from the port through buffers and
# inverters, with the driving pin of each.
proc tree_nets {port} {
    set found {}
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [list [$output getNet] $output]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set candidate_time [dict create]
foreach port $clock_ports {
    set candidates($port) {}
    foreach entry [tree_nets $port] {
        lassign $entry net driver
        set time [arrival_of [get_pins [iterm_name $driver]] SS]
        if {$time ne ""} {
            lappend candidates($port) [list $net [iterm_location $driver] $time]
        }
    }
    foreach candidate $candidates($port) {
        dict set candidate_time [lindex $candidate 0] [lindex $candidate 2]
    }
    set register_mean($port) [mean_arrival [register_clock_pins $port] SS]
    puts [format "cts: mean register clock arrival of %s %.1f ps at SS" $port $register_mean($port)]
}

set gates_on [dict create]

# Gates with the fewest good nets within the reach choose first, so that
# the nets that suit them are not taken by gates with more choice. A net
# is good whose estimate, with a typical delay of gate and buffer, comes
# within the tolerance of the target.
set ordered {}
foreach entry $sram_gates {
    lassign $entry gate iterm port
    lassign [iterm_location $iterm] pin_x pin_y
    set target [expr {$register_mean($port) - $sram_hold}]
    set good 0
    foreach candidate $candidates($port) {
        lassign $candidate net location time
        lassign $location x y
        set reach [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$reach > $sram_leaf_reach} continue
        if {abs($time + $sram_wire_delay * $reach + $sram_gate_stage - $target) <= $sram_tolerance} {
            incr good
        }
    }
    lappend ordered [list $good $entry]
}
set sram_gates {}
foreach entry [lsort -integer -index 0 $ordered] {
    lappend sram_gates [lindex $entry 1]
}

# Each gate stands beside its macro pin with a buffer between them, and
# a feed buffer beside the driver of a tree net takes the clock to the
# gate, so that the tree net carries one buffer input and no long wire.
# The feed buffer's input takes the tree net that brings the macro clock
# nearest the target. The nets are ranked by their driver's arrival and
# distance, and the best few are tried.
foreach entry $sram_gates {
    lassign $entry gate iterm port
    lassign [iterm_location $iterm] pin_x pin_y
    set macro  [[$iterm getInst] getBBox]
    set side   [expr {$pin_x > ([$macro xMin] + [$macro xMax]) / 2 ? 1 : -1}]
    set buffer_x [expr {double($pin_x) / $dbu + $side * ($macro_halo + 1.0)}]
    set gate_x   [expr {double($pin_x) / $dbu + $side * ($macro_halo + 3.0)}]
    set buffer_y [expr {double($pin_y) / $dbu}]
    $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($buffer_y * $dbu)}]
    set pin    [get_pins [iterm_name $iterm]]
    set target [expr {$register_mean($port) - $sram_hold}]

    set ranked {}
    foreach candidate $candidates($port) {
        lassign $candidate net location time
        lassign $location x y
        set reach [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$reach > $sram_far_reach} continue
        if {[dict exists $gates_on $net] && [dict get $gates_on $net] >= $sram_net_share} continue
        lappend ranked [list [expr {abs($time + $sram_wire_delay * $reach - $target)}] $net $reach $location]
    }
    set near {}
    foreach entry $ranked {
        if {[lindex $entry 2] <= $sram_leaf_reach} {
            lappend near $entry
        }
    }
    if {![llength $near]} {
        error "cts: no tree net of $port within $sram_leaf_reach um of [iterm_name $iterm]"
    }

    set first [lindex [lsort -real -index 0 $near] 0]
    lassign [lindex $first 3] feed_x feed_y
    set input [$gate findITerm CLK]
    $input connect [lindex $first 1]
    insert_buffer -buffer_cell $tree_buffer -load_pins $pin \
        -location [list $buffer_x $buffer_y] \
        -buffer_name sram_clock -net_name sram_clock
    set feed [insert_buffer -buffer_cell $sram_feed_buffer -load_pins [get_pins "[$gate getName]/CLK"] \
                  -location [list [expr {double($feed_x) / $dbu}] [expr {double($feed_y) / $dbu}]] \
                  -buffer_name sram_feed -net_name sram_feed]
    set feed_inst [$block findInst [get_full_name $feed]]
    set input [$feed_inst findITerm A]

    # The feed buffer, its wire, the gate and the macro's buffer delay the
    # clock, so the nets are ranked again with that delay, as measured
    # here, the wire's estimate apart.
    estimate_parasitics -placement
    set stage [expr {[arrival_of $pin SS] - [arrival_of [get_pins "[get_full_name $feed]/A"] SS] -
                     $sram_wire_delay * [lindex $first 2]}]
    set reranked {}
    foreach entry $ranked {
        lassign $entry guess net reach location
        set time [dict get $candidate_time $net]
        lappend reranked [list [expr {abs($time + $sram_wire_delay * $reach + $stage - $target)}] $net $reach $location]
    }
    set reranked [lsort -real -index 0 $reranked]

    # The nets within the reach are tried first. Where none brings the
    # clock within the tolerance and the clock is late, the best of the
    # nets within the far reach are tried as well.
    set best ""
    foreach limit [list $sram_leaf_reach $sram_far_reach] {
        set trials {}
        foreach entry $reranked {
            if {[lindex $entry 2] <= $limit && [llength $trials] < $sram_gate_trials} {
                lappend trials $entry
            }
        }
        foreach trial $trials {
            lassign $trial guess net reach location
            lassign $location x y
            $feed_inst setLocation $x $y
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            set time [arrival_of $pin SS]
            if {$best eq "" || abs($time - $target) < abs([lindex $best 1] - $target)} {
                set best [list $net $time $reach $location]
            }
        }
        if {[lindex $best 1] - $target <= $sram_tolerance} break
    }
    lassign $best net time reach location
    lassign $location x y
    $feed_inst setLocation $x $y
    $input disconnect
    $input connect $net
    dict incr gates_on $net

    # Repeaters split a long wire from the feed buffer to the gate into
    # pieces of at most the span, evenly along the way.
    lassign [iterm_location [$gate findITerm CLK]] gate_x gate_y
    set length [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / double($dbu)}]
    set count  [expr {max(0, int(ceil($length / $sram_repeat_span)) - 1)}]
    for {set step 1} {$step <= $count} {incr step} {
        set part [expr {double($step) / ($count + 1)}]
        insert_buffer -buffer_cell $sram_feed_buffer -load_pins [get_pins "[$gate getName]/CLK"] \
            -location [list [expr {($x + ($gate_x - $x) * $part) / $dbu}] [expr {($y + ($gate_y - $y) * $part) / $dbu}]] \
            -buffer_name sram_feed -net_name sram_feed
    }
    if {$count} {
        estimate_parasitics -placement
        set time [arrival_of $pin SS]
    }
    puts [format "cts: %-56s gate %-48s from %-26s %6.1f ps for %6.1f, %5.1f um, feed to pin %4.1f ps, %d repeaters" \
              [iterm_name $iterm] [$gate getName] [$net getName] $time $target $reach $stage $count]
}

# ============================================================================
# Late branches
# ============================================================================
# The tree builder balances its own delay model, and the timer can find
# whole branches of the built tree later than the rest: in the first
# layout with registered AXI ready outputs the registers under a few
# leaves arrived 40 to 50 ps after the clock's mean at SS, before and
# after routing alike. Each branch whose registers arrive more than
# branch_late from the mean is fed from a tree net that arrives that much
# earlier or later, the branches nearest the root first.
set branch_late       12
set branch_registers  12
set branch_reach      120

# Register clock pins under each tree buffer of a port, through buffers,
# inverters and clock gates, with each buffer's parent and depth
proc tree_branches {port} {
    upvar branches branches parent parent depth depth
    set branches [dict create]
    set parent   [dict create]
    set depth    [dict create]
    set queue    [list [list [[[ord::get_db_block] findBTerm $port] getNet] "" 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net buffer level
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG)} $master]} {
                set next ""
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set next [$output getNet]
                    }
                }
                if {$next eq ""} continue
                set owner $buffer
                if {![string match ICG* $master]} {
                    set owner [$inst getName]
                    dict set depth  $owner $level
                    dict set parent $owner $buffer
                }
                lappend queue [list $next $owner [expr {$level + 1}]]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
                set walk $buffer
                while {$walk ne ""} {
                    dict lappend branches $walk [string map {\\ ""} [iterm_name $iterm]]
                    set walk [dict get $parent $walk]
                }
            }
        }
    }
}

proc inside_branch {name branch} {
    upvar parent parent
    while {$name ne ""} {
        if {$name eq $branch} {
            return 1
        }
        set name [dict get $parent $name]
    }
    return 0
}

tree_branches clk_core
set net_driver [dict create]
foreach entry [tree_nets clk_core] {
    lassign $entry net driver
    dict set net_driver $net [[$driver getInst] getName]
}

set arrival_at [dict create]
foreach pin [register_clock_pins clk_core] {
    set time [arrival_of $pin SS]
    if {$time ne ""} {
        dict set arrival_at [get_full_name $pin] $time
    }
}
set clock_mean [expr {[tcl::mathop::+ {*}[dict values $arrival_at]] / [dict size $arrival_at]}]
puts [format "cts: clk_core registers at %.1f ps on average at SS" $clock_mean]

set by_depth {}
dict for {name level} $depth {
    lappend by_depth [list $level $name]
}

set moved {}
foreach entry [lsort -integer -index 0 $by_depth] {
    set name [lindex $entry 1]
    if {![dict exists $branches $name]} continue
    set times {}
    foreach pin [dict get $branches $name] {
        if {[dict exists $arrival_at $pin]} {
            lappend times [dict get $arrival_at $pin]
        }
    }
    if {[llength $times] < $branch_registers} continue
    set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $clock_mean}]
    if {abs($late) <= $branch_late} continue

    set skip 0
    foreach done $moved {
        if {[inside_branch $name $done]} {
            set skip 1
        }
    }
    if {$skip} continue

    set input  [$block findITerm "$name/A"]
    lassign [iterm_location $input] pin_x pin_y
    set now    [arrival_of [get_pins "$name/A"] SS]
    set target [expr {$now - $late}]
    set ranked {}
    foreach candidate $candidates(clk_core) {
        lassign $candidate net location time
        if {$net eq [$input getNet] || ![dict exists $net_driver $net]} continue
        if {[inside_branch [dict get $net_driver $net] $name]} continue
        lassign $location x y
        set reach [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$reach > $branch_reach} continue
        lappend ranked [list [expr {abs($time + $sram_wire_delay * $reach - $target)}] $net $reach]
    }
    if {![llength $ranked]} continue

    set old  [$input getNet]
    set best [list $old $now 0]
    foreach trial [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_trials - 1}]] {
        lassign $trial guess net reach
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set time [arrival_of [get_pins "$name/A"] SS]
        if {abs($time - $target) < abs([lindex $best 1] - $target)} {
            set best [list $net $time $reach]
        }
    }
    lassign $best net time reach
    $input disconnect
    $input connect $net
    if {$net ne $old} {
        lappend moved $name
    }
    puts [format "cts: branch %-28s %5d registers %+6.1f ps off, input from %-26s %6.1f ps for %6.1f" \
              $name [llength $times] $late [$net getName] $time $target]
}
estimate_parasitics -placement
set after {}
foreach pin [register_clock_pins clk_core] {
    set time [arrival_of $pin SS]
    if {$time ne ""} {
        lappend after $time
    }
}
puts [format "cts: %d branches moved, clk_core registers at %.1f to %.1f ps at SS" \
          [llength $moved] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]

# ============================================================================
# Early clock gates
# ============================================================================
# A clock gate with a few registers is too small a branch for the step
# above. In the layout of run 14 the earliest registers of clk_core sat
# under gates whose clock input came from a net 10 ps earlier than that
# of their neighbours, up to 30 ps before the clock's mean. The ECO
# revision (doc/spec.rst, section 12) puts a register straight on the
# output of each bank slice's arbiter gate, ahead of the gates below it,
# and that register may not be early either: for those gates the output
# counts as one of their registers. A gate whose earliest group lies more
# than half the skew limit before the mean gets buffers of the tree's
# kind ahead of its clock input, as many whole buffers as fit into the
# shift that brings that group to gate_settle before the mean without
# taking the gate's registers more than gate_settle after it. Feeding
# such a gate from another tree net was tried first and slowed the nets
# it joined (run 19). The count was rounded to the nearest until release
# 2.0, whose fourth tree had arbiter gates shifted by two buffers of
# about 19 ps for 23 ps asked, and their registers 35 ps after the mean
# (run 33).
set gate_early        25
set gate_settle       12
set eco_leaf_gates    {*.u_arbiter.u_gate_arbiter.u_icg}

# An arbiter gate's own registers sit behind the gates below it, some
# 30 ps after its output, where the ECO's flop sits. Its registers may
# then go as far after the mean as the latest registers of the tree
# already lie, so that the flop is not left early (run 28: 30.6 ps
# before the mean, 54.7 ps of skew).
set eco_gate_late     22

# Register clock pins under a clock gate, through the gates below it
proc gate_registers {inst} {
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]]} {
                lappend found {*}[gate_registers $load]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$load getMaster] isBlock]} {
                lappend found [string map {\\ ""} [iterm_name $iterm]]
            }
        }
    }
    return $found
}

# Gates whose clock input is on the tree itself, not behind another gate
set tree_driver [dict create]
foreach entry [tree_nets clk_core] {
    dict set tree_driver [lindex $entry 0] 1
}
set top_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm CLK]
    if {[$input getNet] ne "NULL" && [dict exists $tree_driver [$input getNet]]} {
        lappend top_gates $inst
    }
}

set arrival_at [dict create]
foreach pin [register_clock_pins clk_core] {
    set time [arrival_of $pin SS]
    if {$time ne ""} {
        dict set arrival_at [get_full_name $pin] $time
    }
}
set clock_mean [expr {[tcl::mathop::+ {*}[dict values $arrival_at]] / [dict size $arrival_at]}]

# Gates to delay, with the buffers each takes, before any is changed
set delayed {}
foreach inst $top_gates {
    set name  [$inst getName]
    set plain [string map {\\ ""} $name]
    set times {}
    foreach pin [gate_registers $inst] {
        if {[dict exists $arrival_at $pin]} {
            lappend times [dict get $arrival_at $pin]
        }
    }
    if {![llength $times]} continue
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set first $mean
    set late  $gate_settle
    foreach pattern $eco_leaf_gates {
        if {[string match $pattern $plain]} {
            set first [expr {min($mean, [arrival_of [get_pins "$name/GCLK"] SS])}]
            set late  $eco_gate_late
        }
    }
    set lead [expr {$clock_mean - $first}]
    if {$lead <= $gate_early} continue
    set shift [expr {min($lead - $gate_settle, $clock_mean + $late - $mean)}]
    set count [expr {int(floor($shift / $chain_step))}]
    if {$count < 1} continue
    lappend delayed [list $inst $plain $count $lead $mean [llength $times]]
}

foreach entry $delayed {
    lassign $entry inst plain count lead mean registers
    set name   [$inst getName]
    set before [arrival_of [get_pins "$name/CLK"] SS]
    set box    [$inst getBBox]
    set x      [expr {double([$box xMin]) / $dbu}]
    set y      [expr {double([$box yMin]) / $dbu}]
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $tree_buffer -load_pins [get_pins "$name/CLK"] \
            -location [list [expr {$x - 1.0 - $step}] $y] \
            -buffer_name gate_delay -net_name gate_delayed
    }
    estimate_parasitics -placement
    puts [format "cts: gate %-60s %3d registers at %+6.1f, first %+6.1f ps off, %d buffers, clock input %6.1f to %6.1f ps" \
              $plain $registers [expr {$mean - $clock_mean}] [expr {-$lead}] $count \
              $before [arrival_of [get_pins "$name/CLK"] SS]]
}
estimate_parasitics -placement
set after {}
foreach pin [register_clock_pins clk_core] {
    set time [arrival_of $pin SS]
    if {$time ne ""} {
        lappend after $time
    }
}
puts [format "cts: %d of %d clock gates delayed, clk_core registers at %.1f to %.1f ps at SS" \
          [llength $delayed] [llength $top_gates] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]

# ============================================================================
# Spare flops on ungated leaves
# ============================================================================
# A leaf is a net of the tree that clocks registers directly. Each spare
# flop joins the leaf of its own clock whose buffer stands nearest.
foreach port $clock_ports {
    set leaves($port) {}
    foreach entry [tree_nets $port] {
        lassign $entry net output
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves($port) $entry
                break
            }
        }
    }
}
foreach entry $spare_flops {
    lassign $entry inst port
    lassign [iterm_location [$inst findITerm CLK]] x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves($port) {
        lassign $leaf net output
        lassign [iterm_location $output] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $port for [$inst getName]"
    }
    [$inst findITerm CLK] connect $best
    puts [format "cts: %-24s on %-28s %5.1f um from its buffer" [$inst getName] [$best getName] \
              [expr {double($best_distance) / $dbu}]]
}
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================
# Port budgets follow the tree, so the constraints are read again before
# setup and hold are repaired at both corners.
estimate_parasitics -placement
read_constraints_after_tree
report_corners tree

repair_timing -setup -hold -hold_margin $hold_margin
buffer_bare_ports
detailed_placement
check_placement -verbose

global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "cts: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_corners repaired
report_tns
report_tns -min
report_clock_skew
report_clock_latency
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $build/4_1_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $build/4_1_hold.rpt
report_design_area

save_stage 4_1_cts
