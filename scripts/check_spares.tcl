# ============================================================================
# check_spares.tcl : spare-cell clusters of a routed layout
# ============================================================================
# Run in openroad with DEF set to a routed DEF of lenc. With USED_SPARES=1
# spares that a change has connected are listed rather than failed, and
# START_DEF names an earlier layout whose spare places must be kept.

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
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set used_mode [expr {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) eq "1"}]
set start_def [expr {[info exists ::env(START_DEF)] ? $::env(START_DEF) : ""}]

# ============================================================================
# Settings
# ============================================================================
# Kinds by cell name without the threshold suffix, so any Vt passes
set gate_kinds {
    inv         INVx1
    nand2       NAND2xp5
    nor2        NOR2xp33
    and2        AND2x2
    or2         OR2x2
    aoi21       AOI21xp5
    oai21       OAI21xp5
    ao21        AO21x1
    oa21        OA21x2
    aoi22       AOI22xp5
    xor2        XOR2xp5
    tie         TIELOx1
}
set level_kinds {
    oa21_drive  OA21x2
    ao21_drive  AO21x2
    aoi21_drive AOI21x1
}
set flop_pattern    SDFH*
set flop_classes    {arbiter level regs}
set tie_pin         L

# The plan asks for every point within about 25 um of a cluster. Reach is
# taken from the mean of the cells, which can lie a micron from the point
# they were placed around, so the bar stands at 26 um.
set reach_bar       26.0
set reach_step      1.0

# A cell farther than this from its cluster's centre adds to every reach
set cluster_radius  10.0

set share_target    0.01
set share_limit     0.02

# Buffers and inverters that a clock, scan or scan-enable path may pass
set repeater_regexp {^(BUF|INV|HB|CKINV)}

# Verdicts are printed after the tables, so that they close the log
set failures 0
set verdicts {}
proc verdict {name passed text} {
    lappend ::verdicts [format "%-6s %-8s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc master_base {inst} {
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""
}

set faults {}
proc summary {problems text} {
    lappend ::faults {*}$problems
    if {[llength $problems]} {
        return "[llength $problems] faults, first [lindex $problems 0]"
    }
    return $text
}

# ============================================================================
# Spare cells by cluster
# ============================================================================
# Names are spare_<cluster>_<kind>. Clusters added where the grid left a
# point out of reach are named fill<index> and count as grid clusters.
set kind_names [concat [dict keys $gate_kinds] [dict keys $level_kinds] flop]

proc cluster_class {cluster} {
    foreach {pattern class} {
        {^grid\d+_\d+$} grid
        {^fill\d+$}     grid
        {^arbiter[0-3]$} arbiter
        {^level[0-3]$}  level
        {^bus\d+$}      bus
        {^regs$}        regs
    } {
        if {[regexp $pattern $cluster]} {
            return $class
        }
    }
    return ""
}

set name_faults {}
set clusters    {}
set macros      {}
set counted     0
set skipped     [dict create macros 0 taps 0 fillers 0 decaps 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock]} {
        lappend macros $inst
        dict incr skipped macros
        continue
    }
    if {$type eq "CORE_WELLTAP"} {
        dict incr skipped taps
        continue
    }
    if {$type eq "CORE_SPACER"} {
        dict incr skipped [expr {[string match DECAP* [$master getName]] ? "decaps" : "fillers"}]
        continue
    }
    incr counted
    set name [$inst getName]
    if {![string match spare_* $name]} continue

    set found 0
    foreach kind $kind_names {
        if {[string match spare_*_$kind $name]} {
            set cluster [string range $name 6 end-[expr {[string length $kind] + 1}]]
            set found 1
            break
        }
    }
    if {!$found || [cluster_class $cluster] eq ""} {
        lappend name_faults "$name does not name a known cluster and kind"
        continue
    }
    if {![dict exists $clusters $cluster]} {
        dict set clusters $cluster [dict create]
    }
    dict set clusters $cluster $kind $inst
}

# ============================================================================
# Completeness
# ============================================================================
set problems $name_faults
if {![dict size $clusters]} {
    lappend problems "no spare cell in [file tail $::env(DEF)]"
}
set by_class [dict create]
foreach class {grid arbiter level bus regs} {
    dict set by_class $class 0
}
dict for {cluster cells} $clusters {
    set class [cluster_class $cluster]
    dict incr by_class $class
    set wanted $gate_kinds
    if {$class eq "level"} {
        set wanted [concat $wanted $level_kinds]
    }
    dict for {kind base} $wanted {
        if {![dict exists $cells $kind]} {
            lappend problems "cluster $cluster lacks $kind"
        } elseif {[master_base [dict get $cells $kind]] ne $base} {
            lappend problems "spare_${cluster}_$kind is a [master_base [dict get $cells $kind]], not a $base"
        }
    }
    foreach kind [dict keys $cells] {
        if {$kind ne "flop" && ![dict exists $wanted $kind]} {
            lappend problems "cluster $cluster holds a $kind, which only level clusters hold"
        }
    }
    if {[dict exists $cells flop] && ![string match $flop_pattern [[[dict get $cells flop] getMaster] getName]]} {
        lappend problems "spare_${cluster}_flop is a [master_base [dict get $cells flop]], not a scan flop"
    }
    if {$class in $flop_classes && ![dict exists $cells flop]} {
        lappend problems "cluster $cluster lacks its flop"
    }
}
foreach required {arbiter0 arbiter1 arbiter2 arbiter3 level0 level1 level2 level3 regs} {
    if {![dict exists $clusters $required]} {
        lappend problems "cluster $required is missing"
    }
}
foreach class {grid bus} {
    if {[dict get $by_class $class] == 0} {
        lappend problems "no $class cluster"
    }
}

set spare_count 0
dict for {cluster cells} $clusters {
    incr spare_count [dict size $cells]
}
set class_text [join [lmap class {grid arbiter level bus regs} {format "%s %d" $class [dict get $by_class $class]}] ", "]
verdict cells [expr {![llength $problems]}] \
    [summary $problems "[dict size $clusters] clusters ($class_text), $spare_count cells, each complete"]

# ============================================================================
# Centres and places
# ============================================================================
# Gates and ties are fixed from their insertion on. Spare flops pass the
# clock tree and hold repair free, and are then held by their list.
set centres  [dict create]
set problems {}
dict for {cluster cells} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    set points {}
    dict for {kind inst} $cells {
        set box [$inst getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        lappend points [list $kind $x $y]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {$kind ne "flop" && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
            lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
    }
    set centre_x [expr {$sum_x / [llength $points]}]
    set centre_y [expr {$sum_y / [llength $points]}]
    set radius 0.0
    foreach point $points {
        lassign $point kind x y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance > $cluster_radius} {
            lappend problems [format "spare_%s_%s stands %.1f um from its cluster's centre" $cluster $kind $distance]
        }
        set radius [expr {max($radius, $distance)}]
    }
    dict set centres $cluster [list $centre_x $centre_y $radius]
}

# Places against the start layout, read from its component section
if {$start_def ne ""} {
    set source [open $start_def]
    set section 0
    set statement ""
    set start_places [dict create]
    while {[gets $source line] >= 0} {
        set line [string trim $line]
        if {!$section} {
            set section [string match "COMPONENTS *" $line]
            continue
        }
        if {[string match "END COMPONENTS*" $line]} {
            set section 2
            break
        }
        if {[string match "- *" $line]} {
            set statement ""
        }
        append statement " " $line
        if {[string index $line end] ne ";" || ![string match " - spare_*" $statement]} continue
        if {![regexp {^ - (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement \
                  -> name master x y orient]} {
            error "check_spares: unparsed component in $start_def:$statement"
        }
        dict set start_places $name [list $x $y $orient]
    }
    close $source
    if {$section != 2} {
        error "check_spares: no component section in $start_def"
    }
    if {![dict size $start_places]} {
        lappend problems "[file tail $start_def] holds no spare cell to compare with"
    }

    # The database names orientations unlike DEF
    set def_orients {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FW MYR90 FE}
    set now [dict create]
    dict for {cluster cells} $clusters {
        dict for {kind inst} $cells {
            dict set now [$inst getName] $inst
        }
    }
    dict for {name place} $start_places {
        if {![dict exists $now $name]} {
            lappend problems "$name of the start layout is gone"
            continue
        }
        set inst [dict get $now $name]
        set here [list {*}[$inst getLocation] [dict get $def_orients [$inst getOrient]]]
        if {$here ne $place} {
            lappend problems "$name moved from ([join $place " "]) to ([join $here " "])"
        }
    }
    dict for {name inst} $now {
        if {![dict exists $start_places $name]} {
            lappend problems "$name is not in the start layout"
        }
    }
}
if {!$spare_count} {
    lappend problems "no spare cell to place"
}
set place_text "gates and ties fixed, every cell within $cluster_radius um of its cluster's centre"
if {$start_def ne ""} {
    append place_text ", none moved since [file tail $start_def]"
}
verdict places [expr {![llength $problems]}] [summary $problems $place_text]

# ============================================================================
# Reach
# ============================================================================
# Samples every step over the core, off the macros and their halos
set keep_outs {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keep_outs [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                            [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}
set points [dict values [dict map {cluster centre} $centres {lrange $centre 0 1}]]
set names  [dict keys $centres]
set worst      -1.0
set worst_at   {}
set samples    0
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
for {set y [expr {[um [$core yMin]] + $reach_step / 2}]} {$y < [um [$core yMax]]} {set y [expr {$y + $reach_step}]} {
    set row_blocks {}
    foreach box $keep_outs {
        lassign $box x0 y0 x1 y1
        if {$y >= $y0 && $y <= $y1} {
            lappend row_blocks [list $x0 $x1]
        }
    }
    for {set x [expr {$core_x0 + $reach_step / 2}]} {$x < $core_x1} {set x [expr {$x + $reach_step}]} {
        set blocked 0
        foreach span $row_blocks {
            if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                set blocked 1
                break
            }
        }
        if {$blocked} continue
        incr samples
        set nearest 1e9
        set index   -1
        set which   -1
        foreach point $points {
            incr index
            set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set which $index
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_at [list $x $y [lindex $names $which]]
        }
    }
}
if {![llength $points] || !$samples} {
    verdict reach 0 "no cluster or no standard-cell area to measure"
} else {
    lassign $worst_at x y cluster
    verdict reach [expr {$worst <= $reach_bar}] \
        [format "%.1f um at most from a cluster centre, at (%.1f, %.1f) um near %s, bar %.0f um, %d samples every %.1f um" \
             $worst $x $y $cluster $reach_bar $samples $reach_step]
}

# ============================================================================
# Share
# ============================================================================
set share [expr {$counted ? double($spare_count) / $counted : 0.0}]
verdict share [expr {$spare_count > 0 && $share <= $share_limit}] \
    [format "%d spare cells of %d placed, %.2f%% (target %.0f%%, limit %.0f%%), counting every instance but %d macros, %d taps, %d fillers and %d decaps" \
         $spare_count $counted [expr {100 * $share}] [expr {100 * $share_target}] [expr {100 * $share_limit}] \
         [dict get $skipped macros] [dict get $skipped taps] [dict get $skipped fillers] [dict get $skipped decaps]]

# ============================================================================
# Net tracing
# ============================================================================
# The driving pin of a net: an instance pin or a port
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

proc loads_of {net} {
    set loads [llength [lmap bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set bterm
    }]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Back through buffers and inverters to a port, a flop output or the first
# other cell: {port NAME}, {pin ITERM} or {}
proc source_of {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
        set driver [driver_of $net]
        if {[lindex $driver 0] ne "pin"} {
            return $driver
        }
        set inst [[lindex $driver 1] getInst]
        if {![regexp $::repeater_regexp [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Forward through buffers and inverters to a scan input or a scan output
proc scan_next {net {depth 0}} {
    if {$net eq "NULL" || $depth > 64} {
        return {}
    }
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {[string match $::flop_pattern [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "SI"} {
            return [list flop [$inst getName]]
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
        if {![regexp $::repeater_regexp [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
                set found [scan_next [$out getNet] [expr {$depth + 1}]]
                if {[llength $found]} {
                    return $found
                }
            }
        }
    }
    return {}
}

proc tie_net {cells} {
    if {![dict exists $cells tie]} {
        return NULL
    }
    set iterm [[dict get $cells tie] findITerm $::tie_pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    $iterm getNet
}

proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "-" : [$net getName]}
}

# ============================================================================
# Spare flops
# ============================================================================
# Data on the cluster's tie, scan enable from its port, clock from an
# ungated leaf of the right tree, scan input and output in a chain
set problems {}
set rows     {}
set used     {}
set flop_count 0
set flop_grid  0
dict for {cluster cells} $clusters {
    if {![dict exists $cells flop]} continue
    set flop [dict get $cells flop]
    set name [$flop getName]
    incr flop_count
    if {[cluster_class $cluster] eq "grid"} {
        incr flop_grid
    }
    set wanted_clock [expr {$cluster eq "regs" ? "clk_reg" : "clk_core"}]

    set tie [tie_net $cells]
    set data_net [[$flop findITerm D] getNet]
    if {$tie ne "NULL" && $data_net eq $tie} {
        set data tie
    } elseif {$used_mode} {
        set data "used ([net_name [$flop findITerm D]])"
        lappend used [list $name [[$flop getMaster] getName] $cluster \
                          [lmap iterm [$flop getITerms] {
                              if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                              list [[$iterm getMTerm] getName] [net_name $iterm]
                          }]]
    } else {
        set data [net_name [$flop findITerm D]]
        lappend problems "$name has its data on $data, not on its cluster's tie"
    }

    set enable [source_of [$flop findITerm SE]]
    if {$enable ne [list port $scan_enable_port]} {
        lappend problems "$name has its scan enable from '[lindex $enable end]', not from $scan_enable_port"
    }

    set clock_net [[$flop findITerm CLK] getNet]
    set leaf "-"
    set root "-"
    if {$clock_net eq "NULL"} {
        lappend problems "$name has no clock"
    } else {
        set driver [driver_of $clock_net]
        if {[lindex $driver 0] eq "port"} {
            lappend problems "$name is clocked straight from [lindex $driver 1], on no tree leaf"
            set root [lindex $driver 1]
        } elseif {![llength $driver]} {
            lappend problems "$name has an undriven clock net [$clock_net getName]"
        } else {
            set leaf [[[lindex $driver 1] getInst] getName]
            set source [source_of [$flop findITerm CLK]]
            if {[lindex $source 0] eq "port"} {
                set root [lindex $source 1]
            } elseif {[lindex $source 0] eq "pin"} {
                set gate [[lindex $source 1] getInst]
                set root "[$gate getName] ([master_base $gate])"
            }
            if {![regexp $repeater_regexp [[[[lindex $driver 1] getInst] getMaster] getName]]} {
                lappend problems "$name is clocked from $leaf ([master_base [[lindex $driver 1] getInst]]), not from a tree buffer"
            } elseif {$source ne [list port $wanted_clock]} {
                lappend problems "$name is clocked through $root, not ungated from $wanted_clock"
            }
        }
    }

    set from [source_of [$flop findITerm SI]]
    if {[lindex $from 0] eq "port" && [string match scan_in* [lindex $from 1]]} {
        set scan_from [lindex $from 1]
    } elseif {[lindex $from 0] eq "pin" && [string match $flop_pattern [[[[lindex $from 1] getInst] getMaster] getName]] \
                  && [[[lindex $from 1] getMTerm] getName] eq "QN"} {
        set scan_from [[[lindex $from 1] getInst] getName]
    } else {
        set scan_from "-"
        lappend problems "$name has its scan input from no chain"
    }
    set to [scan_next [[$flop findITerm QN] getNet]]
    if {[llength $to]} {
        set scan_to [lindex $to 1]
    } else {
        set scan_to "-"
        lappend problems "$name leads its scan output to no chain"
    }
    lappend rows [list $name $wanted_clock $leaf $data $scan_from $scan_to]
}
if {!$flop_count} {
    lappend problems "no spare flop"
}
set flop_text "$flop_count spare flops ($flop_grid of [dict get $by_class grid] grid clusters),\
               [expr {$used_mode ? "the unused ones tied" : "each tied"}], on an ungated leaf and in a chain"
verdict flops [expr {![llength $problems]}] [summary $problems $flop_text]

# ============================================================================
# Spare gates
# ============================================================================
# Every input on the cluster's tie and every output open. A change after
# masks connects some of them, which USED_SPARES lists instead.
set problems {}
set gate_count 0
dict for {cluster cells} $clusters {
    set tie [tie_net $cells]
    if {$tie eq "NULL"} {
        lappend problems "cluster $cluster has no tie net"
    }
    dict for {kind inst} $cells {
        if {$kind in {flop tie}} continue
        incr gate_count
        set pin_faults {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && [loads_of $net] > 0} {
                    lappend pin_faults "$pin drives [$net getName]"
                }
            } elseif {$net eq "NULL" || $net ne $tie} {
                lappend pin_faults "$pin is on [net_name $iterm]"
            }
        }
        if {![llength $pin_faults]} continue
        if {$used_mode} {
            lappend used [list [$inst getName] [[$inst getMaster] getName] $cluster \
                              [lmap iterm [$inst getITerms] {
                                  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                                  list [[$iterm getMTerm] getName] [net_name $iterm]
                              }]]
        } else {
            lappend problems "[$inst getName]: [join $pin_faults ", "]"
        }
    }
}
if {!$gate_count} {
    lappend problems "no spare gate"
}
verdict gates [expr {![llength $problems]}] \
    [summary $problems [expr {$used_mode ? "$gate_count spare gates, the unused ones tied with open outputs" \
                           : "$gate_count spare gates, inputs on their cluster's tie, outputs open"}]]
if {$used_mode} {
    lappend verdicts [format "%-6s %-8s %s" INFO used "[llength $used] spare cells connected by a change, listed above"]
}

# ============================================================================
# Tables
# ============================================================================
puts ""
puts "Spare clusters, with the mean of their cells"
puts ""
puts [format "%-14s %-8s %9s %9s %8s %6s %5s" cluster class "x um" "y um" "radius" cells flop]
dict for {cluster cells} [lsort -stride 2 -index 0 -dictionary $clusters] {
    lassign [dict get $centres $cluster] x y radius
    puts [format "%-14s %-8s %9.2f %9.2f %8.2f %6d %5s" $cluster [cluster_class $cluster] $x $y $radius \
              [dict size $cells] [expr {[dict exists $cells flop] ? "yes" : "-"}]]
}

set columns [concat [dict keys $gate_kinds] flop [dict keys $level_kinds]]
set labels  [lmap kind $columns {string map {_drive d} $kind}]
puts ""
puts "Spare cells by kind in each cluster"
puts ""
puts [format "%-14s[string repeat " %6s" [llength $labels]]" cluster {*}$labels]
set totals [lrepeat [llength $columns] 0]
dict for {cluster cells} [lsort -stride 2 -index 0 -dictionary $clusters] {
    set counts {}
    set index 0
    foreach kind $columns {
        set count [dict exists $cells $kind]
        lappend counts $count
        lset totals $index [expr {[lindex $totals $index] + $count}]
        incr index
    }
    puts [format "%-14s[string repeat " %6d" [llength $counts]]" $cluster {*}$counts]
}
puts [format "%-14s[string repeat " %6d" [llength $totals]]" total {*}$totals]

puts ""
puts "Spare cells by kind"
puts ""
puts [format "%-12s %-10s %6s" kind cell count]
set index 0
foreach kind $columns {
    if {$kind eq "flop"} {
        set base SDFH
    } elseif {[dict exists $gate_kinds $kind]} {
        set base [dict get $gate_kinds $kind]
    } else {
        set base [dict get $level_kinds $kind]
    }
    puts [format "%-12s %-10s %6d" $kind $base [lindex $totals $index]]
    incr index
}

puts ""
puts "Spare flops"
puts ""
puts [format "%-22s %-9s %-28s %-6s %s" flop clock "leaf driver" data "scan in / scan out"]
foreach row $rows {
    lassign $row name clock leaf data scan_from scan_to
    puts [format "%-22s %-9s %-28s %-6s %s / %s" $name $clock $leaf $data $scan_from $scan_to]
}

if {$used_mode} {
    puts ""
    puts "Spare cells in use"
    puts ""
    puts [format "%-26s %-24s %-10s %s" cell master cluster "pins"]
    foreach entry $used {
        lassign $entry name master cluster pins
        puts [format "%-26s %-24s %-10s %s" $name $master $cluster \
                  [join [lmap pin $pins {join $pin "="}] " "]]
    }
}

if {[llength $faults]} {
    puts ""
    puts "Faults"
    puts ""
    foreach fault $faults {
        puts $fault
    }
}

# ============================================================================
# Verdict
# ============================================================================
puts ""
puts [join $verdicts \n]
puts ""
if {$failures} {
    puts "check_spares: $failures checks failed on $::env(DEF)"
    exit 1
}
puts "check_spares: all checks passed on $::env(DEF)"
