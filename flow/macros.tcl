# ============================================================================
# macros.tcl : tone banks, codeword buffer and their keep-outs
# ============================================================================

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# ============================================================================
# Tone banks
# ============================================================================
# Lane (stream) k owns the k-th channel from the west. Subblocks 0 and 1
# stand in the north row, 2 and 3 in the south row, the even one on the
# left of its channel.
set banks [instances_of $bank_master]
if {[llength $banks] != $bank_count} {
    error "macros: [llength $banks] instances of $bank_master, expected $bank_count"
}
lassign [master_size $bank_master] bank_width bank_height
set pair_width  [expr {2 * $bank_width + $lane_channel}]
set lanes_x0    [expr {$core_x1 - 4 * $pair_width}]

foreach bank $banks {
    if {![regexp $bank_name_pattern [$bank getName] -> lane slice]} {
        error "macros: no lane and slice in the name [$bank getName]"
    }
    if {[info exists bank_at($lane,$slice)] || $lane > 3 || $slice > 3} {
        error "macros: lane $lane slice $slice of [$bank getName] is out of range or taken"
    }
    set bank_at($lane,$slice) $bank

    set x [expr {$lanes_x0 + $lane * $pair_width}]
    if {$slice % 2} {
        set x [expr {$x + $bank_width + $lane_channel}]
        set orient $bank_orient_right
    } else {
        set orient $bank_orient_left
    }
    set y [expr {$slice < 2 ? $core_y1 - $bank_height : $core_y0}]

    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient -exact
}

# ============================================================================
# Codeword buffer
# ============================================================================
set buffers [instances_of $buffer_master]
if {[llength $buffers] != $buffer_count} {
    error "macros: [llength $buffers] instances of $buffer_master, expected $buffer_count"
}
lassign [master_size $buffer_master] buffer_width buffer_height
set x [expr {$core_x0 + $buffer_position * ($lanes_x0 - $core_x0) - $buffer_width}]
set x [expr {round($x / $site_width) * $site_width}]
set y [expr {($core_y0 + $core_y1 - $buffer_height) / 2}]
set y [expr {round($y / $core_height_step) * $core_height_step}]
place_macro -macro_name [[lindex $buffers 0] getName] -location [list $x $y] \
    -orientation $buffer_orient_left -exact
place_macro -macro_name [[lindex $buffers 1] getName] -location [list [expr {$x + $buffer_width}] $y] \
    -orientation $buffer_orient_right -exact

# ============================================================================
# Legality
# ============================================================================
# Every macro is fixed, inside the core, on the manufacturing grid and apart
# from every other.
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [concat $banks $buffers] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$inst getName] lies outside the core"
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {$origin_x % $grid || $origin_y % $grid} {
        error "macros: [$inst getName] is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            error "macros: [$inst getName] overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ============================================================================
# Keep-outs
# ============================================================================
# A halo round each macro keeps cells off its edges.
foreach inst [concat $banks $buffers] {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

save_stage 2_2_macros
