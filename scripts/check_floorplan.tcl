# ============================================================================
# check_floorplan.tcl : placed layout held to the floorplan and scan plan
# ============================================================================
# Run in openroad with DEF set to a placed or later DEF of lenc.

source [file dirname [info script]]/../flow/settings.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [list $bank_master $buffer_master] {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc verdict {name passed text} {
    puts [format "%-6s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

set macros {}
set cells  {}
# Filler cells of a routed layout count as empty space.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match FILLER* [$master getName]]} {
        lappend cells $inst
    }
}

# ============================================================================
# Outline
# ============================================================================
set core_width  [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set used 0.0
foreach inst [concat $cells $macros] {
    set box [$inst getBBox]
    set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
}
set measured [expr {$used / ($core_width * $core_height)}]
verdict utilization [expr {abs($measured - $utilization) <= $utilization_margin}] \
    [format "%.1f%% of the core, target %.0f%% within %.0f points" \
         [expr {100 * $measured}] [expr {100 * $utilization}] [expr {100 * $utilization_margin}]]

set ratio [expr {$core_width / $core_height}]
verdict aspect [expr {abs($ratio - $aspect_ratio) <= $aspect_margin}] \
    [format "core %.2f x %.2f um, %.3f wide, target %.2f within %.2f" \
         $core_width $core_height $ratio $aspect_ratio $aspect_margin]

# ============================================================================
# Macros
# ============================================================================
# Banks: north row flush with the north core edge, south row with the south
# edge, facing pairs with the lane channel between the pin edges, pairs back
# to back and the last one flush with the east edge.
set problems {}
set rows(north) {}
set rows(south) {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set box [$inst getBBox]
    if {[$box yMax] == [$core yMax]} {
        lappend rows(north) [list [$box xMin] [$box xMax] [$inst getOrient] [$inst getName]]
    } elseif {[$box yMin] == [$core yMin]} {
        lappend rows(south) [list [$box xMin] [$box xMax] [$inst getOrient] [$inst getName]]
    } else {
        lappend problems "[$inst getName] touches neither the north nor the south core edge"
    }
}
foreach row {north south} {
    set banks [lsort -integer -index 0 $rows($row)]
    if {[llength $banks] != $bank_count / 2} {
        lappend problems "$row row holds [llength $banks] banks, not [expr {$bank_count / 2}]"
        continue
    }
    if {[lindex $banks end 1] != [$core xMax]} {
        lappend problems "$row row ends short of the east core edge"
    }
    for {set index 0} {$index < [llength $banks]} {incr index 2} {
        lassign [lindex $banks $index] left_x0 left_x1 left_orient left_name
        lassign [lindex $banks [expr {$index + 1}]] right_x0 right_x1 right_orient right_name
        if {$left_orient ne $bank_orient_left || $right_orient ne $bank_orient_right} {
            lappend problems "$left_name is $left_orient and $right_name is $right_orient"
        }
        set channel [um [expr {$right_x0 - $left_x1}]]
        if {abs($channel - $lane_channel) > 0.1} {
            lappend problems [format "lane channel beside %s is %.2f um" $left_name $channel]
        }
        if {$index > 0 && $left_x0 != [lindex $banks [expr {$index - 1}] 1]} {
            lappend problems "$left_name does not stand back to back with its western neighbour"
        }
    }
}

# Codeword buffer: back to back at the middle band, west of the lanes
set buffers {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $buffer_master} {
        set box [$inst getBBox]
        lappend buffers [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getOrient] [$inst getName]]
    }
}
set buffers [lsort -integer -index 0 $buffers]
set lanes_x0 [lindex [lsort -integer -index 0 $rows(north)] 0 0]
if {[llength $buffers] != $buffer_count} {
    lappend problems "[llength $buffers] codeword-buffer macros, not $buffer_count"
} else {
    lassign [lindex $buffers 0] x0 x1 y0 y1 orient0 name0
    lassign [lindex $buffers 1] x2 x3 y2 y3 orient1 name1
    if {$orient0 ne $buffer_orient_left || $orient1 ne $buffer_orient_right} {
        lappend problems "$name0 is $orient0 and $name1 is $orient1"
    }
    if {$x1 != $x2 || $y0 != $y2} {
        lappend problems "$name0 and $name1 do not stand side by side"
    }
    set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
    if {abs(($y0 + $y1) / 2.0 - $middle) > $core_height_step * $dbu || $x3 > $lanes_x0} {
        lappend problems "the codeword buffer is not in the west region at the middle band"
    }
}
verdict macros [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] macros as planned"}]

# ============================================================================
# Keep-outs
# ============================================================================
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
            lappend intruders "[$cell getName] by [$macro getName]"
        }
    }
}
verdict keep-outs [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells inside a halo, first [lindex $intruders 0]" \
                                : "no cell within $macro_halo um of a macro"}]

# ============================================================================
# Pins
# ============================================================================
proc side_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

set wanted {}
foreach {side patterns} [list north $pins_north south $pins_south east $pins_east \
                             west [concat $pins_west_north $pins_west_middle $pins_west_south]] {
    foreach pattern $patterns {
        lappend wanted $pattern $side
    }
}
set misplaced {}
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $wanted {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    if {![llength [$bterm getBPins]]} {
        lappend misplaced "$name has no pin"
        continue
    }
    set side [side_of $bterm]
    set box  [[lindex [$bterm getBPins] 0] getBBox]
    set at($name) [list [$box xCenter] [$box yCenter]]
    if {$side ne $expected} {
        lappend misplaced "$name on $side, not $expected"
    }
    incr placed
}

# LLR bits share their x on both edges, over a bank column
foreach name [array names at llr_in*] {
    set twin [string map {llr_in llr_out} $name]
    if {![info exists at($twin)] || [lindex $at($name) 0] != [lindex $at($twin) 0]} {
        lappend misplaced "$name and $twin are not in line"
    } else {
        set over 0
        foreach bank $rows(north) {
            if {[lindex $at($name) 0] > [lindex $bank 0] && [lindex $at($name) 0] < [lindex $bank 1]} {
                set over 1
            }
        }
        if {!$over} {
            lappend misplaced "$name is not over a bank"
        }
    }
}

# Stream outputs at the middle band
set bank_height [[[ord::get_db] findMaster $bank_master] getHeight]
foreach name [array names at stream*] {
    set y [lindex $at($name) 1]
    if {$y < [$core yMin] + $bank_height || $y > [$core yMax] - $bank_height} {
        lappend misplaced "$name is outside the middle band"
    }
}
verdict pins [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first [lindex $misplaced 0]" \
                                : "$placed signal pins on their edges"}]

# ============================================================================
# Scan chains
# ============================================================================
# Each chain is traced from its scan input through the scan data pins, past
# buffers and inverters, to its scan output.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

proc next_stop {net} {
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
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set found [next_stop [$out getNet]]
                    if {[llength $found]} {
                        return $found
                    }
                }
            }
        }
    }
    return {}
}

set problems {}
set in_chain {}
set lengths  {}
for {set chain 0} {$chain <= $scan_chain_reg} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set wanted_clock [expr {$chain == $scan_chain_reg ? "clk_reg" : "clk_core"}]
    set net   [$bterm getNet]
    set count 0
    set stop  [expr {$net eq "NULL" ? {} : [next_stop $net]}]
    while {[lindex $stop 0] eq "flop"} {
        set flop [lindex $stop 1]
        if {[dict exists $in_chain [$flop getName]]} {
            lappend problems "[$flop getName] is met twice"
            break
        }
        dict set in_chain [$flop getName] $chain
        if {[clock_port [$flop findITerm CLK]] ne $wanted_clock} {
            lappend problems "[$flop getName] of chain $chain is not clocked by $wanted_clock"
        }
        incr count
        set stop [next_stop [[$flop findITerm QN] getNet]]
    }
    if {$stop ne [list port "scan_out\[$chain\]"]} {
        lappend problems "chain $chain ends at '$stop', not at scan_out\[$chain\]"
    }
    lappend lengths $count
}
set core_lengths [lrange $lengths 0 [expr {$scan_chains_core - 1}]]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend problems "the clk_core chains are of unequal length"
}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $in_chain [$inst getName]]} {
        lappend problems "[$inst getName] is in no chain"
    }
    if {[regexp {^D(FF|HL|LL)} $master] && ![regexp $sync_name_pattern [$inst getName]]} {
        lappend problems "[$inst getName] is a $master outside the synchronizers"
    }
}
verdict chains [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] faults, first [lindex $problems 0]" \
                               : "[llength $lengths] chains of [join $lengths /] flops"}]

# ============================================================================
# Routing layers
# ============================================================================
# Signal layers of the flow, signal pins and any signal wire stay within M7.
set top_level [[$tech findLayer M7] getRoutingLevel]
set problems {}
foreach layer [list $signal_layer_high $clock_layer_high] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        lappend problems "the flow routes on $layer"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend problems "pin [$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}
set file [open $::env(DEF)]
set text [read $file]
close $file
set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW) (M\d+)} $nets] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        lappend problems "a signal wire on $layer"
        break
    }
}
verdict layers [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "signals on $signal_layer_low to $signal_layer_high"}]

# ============================================================================
# Verdict
# ============================================================================
if {$failures} {
    puts "check_floorplan: $failures checks failed on $::env(DEF)"
    exit 1
}
puts "check_floorplan: all checks passed on $::env(DEF)"
