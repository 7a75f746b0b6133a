# ============================================================================
# spares.tcl : spare-cell clusters for changes after masks
# ============================================================================

source [file dirname [info script]]/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
    expr {double($value) / $::dbu}
}

proc dbu {value} {
    expr {round($value * $::dbu)}
}

# ============================================================================
# Free standard-cell area
# ============================================================================
# Hard placement blockages cover the macros with their halos. A sample
# every micron that lies in none of them is standard-cell area.
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                          [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}

proc is_free {x y} {
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set samples {}
for {set y [expr {$core_y0 + 0.5}]} {$y < $core_y1} {set y [expr {$y + 1.0}]} {
    for {set x [expr {$core_x0 + 0.5}]} {$x < $core_x1} {set x [expr {$x + 1.0}]} {
        if {[is_free $x $y]} {
            lappend samples [list $x $y]
        }
    }
}

proc nearest_free {x y} {
    set best ""
    set best_distance 1e9
    foreach sample $::samples {
        lassign $sample sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $sample
        }
    }
    return $best
}

# ============================================================================
# Clusters where late changes are likely
# ============================================================================
# Each lane's four bank arbiters, its read-ahead level register, the
# parser's bus registers and the register file, found by instance name.
# Names are matched without the escapes that may stand before brackets.
proc centre_of {pattern} {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$::block getInsts] {
        if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [um [$box xCenter]]}]
        set sum_y [expr {$sum_y + [um [$box yCenter]]}]
        incr count
    }
    if {$count == 0} {
        error "spares: no instance matches $pattern"
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set clusters {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend clusters [list arbiter$lane {*}[centre_of [format {^g_stream\[%d\]\.u_lane\.g_slice.*\.u_arbiter\.} $lane]] core]
    lappend clusters [list level$lane {*}[centre_of [format {^g_stream\[%d\]\.u_lane\.u_read_ahead\.level} $lane]] core]
}
lappend clusters [list regs {*}[centre_of {^u_regs\.}] reg]

# The bus runs east along the middle band from the parser's bus registers
# to the lanes, with a cluster about every 50 um of it.
lassign [centre_of {^u_parser\.bus_}] bus_x0 bus_y
set bus_x1 [lindex [lsort -real -index 1 [lmap cluster $clusters {
    if {![string match arbiter* [lindex $cluster 0]]} continue
    set cluster
}]] end 1]
set bus_count [expr {max(2, round(($bus_x1 - $bus_x0) / $bus_spacing))}]
for {set index 0} {$index < $bus_count} {incr index} {
    set x [expr {$bus_x0 + ($bus_x1 - $bus_x0) * $index / $bus_count}]
    lappend clusters [list bus$index {*}[nearest_free $x $bus_y] core]
}

# ============================================================================
# Grid clusters
# ============================================================================
# A regular grid over the core. A point over a macro moves to the nearest
# standard-cell area, and points that then fall together are merged.
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
set grid {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
        if {![is_free $x $y]} {
            lassign [nearest_free $x $y] x y
        }
        set merged 0
        foreach point $grid {
            if {hypot([lindex $point 1] - $x, [lindex $point 2] - $y) < $spare_merge} {
                set merged 1
            }
        }
        if {!$merged} {
            lappend grid [list grid${column}_$row $x $y core]
        }
    }
}

# Where a point of the area is still farther than the reach from every
# cluster, a cluster goes to the farthest point and the search repeats.
proc farthest {clusters} {
    set worst 0.0
    set worst_point {}
    foreach sample $::samples {
        lassign $sample x y
        set nearest 1e9
        foreach cluster $clusters {
            set distance [expr {hypot([lindex $cluster 1] - $x, [lindex $cluster 2] - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point $sample
        }
    }
    list $worst {*}$worst_point
}

set added 0
while {1} {
    lassign [farthest [concat $clusters $grid]] reach x y
    if {$reach <= $spare_reach} break
    lappend grid [list fill$added $x $y core]
    incr added
}
puts [format "spares: %d grid clusters (%d added for reach), %d others, reach %.1f um" \
          [llength $grid] $added [llength $clusters] $reach]

# ============================================================================
# Cells
# ============================================================================
# One gate of each kind and a tie-low cell in every cluster. The level
# clusters also hold AND-OR cells at the drive of the gate that carries
# the lane's starved bit, and a scan flop stands in every third grid
# cluster and in every arbiter, level and register-file cluster.
set gate_kinds {
    inv    INVx1_ASAP7_75t_L
    nand2  NAND2xp5_ASAP7_75t_L
    nor2   NOR2xp33_ASAP7_75t_L
    and2   AND2x2_ASAP7_75t_L
    or2    OR2x2_ASAP7_75t_L
    aoi21  AOI21xp5_ASAP7_75t_L
    oai21  OAI21xp5_ASAP7_75t_L
    ao21   AO21x1_ASAP7_75t_L
    oa21   OA21x2_ASAP7_75t_L
    aoi22  AOI22xp5_ASAP7_75t_L
    xor2   XOR2xp5_ASAP7_75t_L
}
set drive_kinds {
    oa21_drive  OA21x2_ASAP7_75t_SL
    ao21_drive  AO21x2_ASAP7_75t_SL
    aoi21_drive AOI21x1_ASAP7_75t_SL
}
set tie_master  TIELOx1_ASAP7_75t_L
set flop_master SDFHx1_ASAP7_75t_R

set index 0
set all_clusters {}
foreach cluster $grid {
    lappend all_clusters [concat $cluster [expr {$index % 3 == 0}]]
    incr index
}
foreach cluster $clusters {
    lappend all_clusters [concat $cluster 1]
}

# ============================================================================
# Legal places
# ============================================================================
# The cells of a cluster stand side by side in the free row nearest to its
# point. Rows are taken in order of distance, and in each row the first
# free stretch from the point outwards.
set site_dbu [dbu $site_width]
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box([$row getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
    set taken([$row getName]) {}
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    foreach name [array names row_box] {
        lassign $row_box($name) x0 y0 x1 y1
        if {[$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend taken($name) [list [$box xMin] [$box xMax]]
        }
    }
}
foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    foreach name [array names row_box] {
        lassign $row_box($name) x0 y0 x1 y1
        if {[dbu $by1] > $y0 && [dbu $by0] < $y1} {
            lappend taken($name) [list [dbu $bx0] [dbu $bx1]]
        }
    }
}

proc fits {name start width} {
    lassign $::row_box($name) x0 y0 x1 y1
    if {$start < $x0 || $start + $width > $x1} {
        return 0
    }
    foreach span $::taken($name) {
        lassign $span s0 s1
        if {$start < $s1 && $start + $width > $s0} {
            return 0
        }
    }
    return 1
}

proc place_row {x y width} {
    set order {}
    foreach name [array names ::row_box] {
        lassign $::row_box($name) x0 y0 x1 y1
        lappend order [list $name [expr {abs(($y0 + $y1) / 2 - $y)}]]
    }
    foreach entry [lsort -real -index 1 $order] {
        set name [lindex $entry 0]
        lassign $::row_box($name) x0 y0 x1 y1
        set start [expr {$x0 + (($x - $width / 2 - $x0) / $::site_dbu) * $::site_dbu}]
        for {set step 0} {$step < 400} {incr step} {
            foreach candidate [list [expr {$start + $step * $::site_dbu}] [expr {$start - $step * $::site_dbu}]] {
                if {[fits $name $candidate $width]} {
                    lappend ::taken($name) [list $candidate [expr {$candidate + $width}]]
                    return [list $name $candidate]
                }
            }
        }
    }
    error "spares: no free row stretch of [um $width] um near ([um $x], [um $y])"
}

# ============================================================================
# Insertion
# ============================================================================
set clock_nets(core) [[$block findBTerm clk_core] getNet]
set clock_nets(reg)  [[$block findBTerm clk_reg] getNet]
set scan_net         [[$block findBTerm $scan_enable_port] getNet]

set gate_count 0
set flop_count 0
set spare_list [open $build/spares.txt w]
foreach cluster $all_clusters {
    lassign $cluster name x y clock with_flop
    set cells {}
    foreach {kind master} $gate_kinds {
        lappend cells $kind $master
    }
    if {[string match level* $name]} {
        foreach {kind master} $drive_kinds {
            lappend cells $kind $master
        }
    }
    lappend cells tie $tie_master
    if {$with_flop} {
        lappend cells flop $flop_master
    }

    set width 0
    foreach {kind master} $cells {
        incr width [[$db findMaster $master] getWidth]
    }
    lassign [place_row [dbu $x] [dbu $y] $width] row_name left
    set bottom [lindex $row_box($row_name) 1]
    set orient [lindex $row_box($row_name) 4]

    set low [odb::dbNet_create $block spare_${name}_low]
    foreach {kind master} $cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_$kind]
        $inst setOrient $orient
        $inst setLocation $left $bottom
        incr left [[$inst getMaster] getWidth]
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {$kind eq "tie"} {
                $iterm connect $low
            } elseif {$kind eq "flop"} {
                switch $pin {
                    D   { $iterm connect $low }
                    SE  { $iterm connect $scan_net }
                    CLK { $iterm connect $clock_nets($clock) }
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        # Every spare keeps the place chosen here. Spare flops were left
        # to the legalizer until release 2.0, whose first layout had one
        # moved 12.7 um from its cluster along its scan chain (run 34).
        $inst setPlacementStatus FIRM
        if {$kind eq "flop"} {
            incr flop_count
        } else {
            $inst setDoNotTouch 1
            incr gate_count
        }
        puts $spare_list [list $name [$inst getName] $kind $master]
    }
    $low setDoNotTouch 1
}
close $spare_list
global_connect

puts [format "spares: %d clusters, %d gates and ties, %d scan flops" [llength $all_clusters] $gate_count $flop_count]

save_stage 3_2_spares
