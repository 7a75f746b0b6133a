# ============================================================================
# pins.tcl : signal pins by edge, found by port name
# ============================================================================

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
foreach {name box} [list die $die core $core] {
    set ${name}_x0 [expr {double([$box xMin]) / $dbu}]
    set ${name}_y0 [expr {double([$box yMin]) / $dbu}]
    set ${name}_x1 [expr {double([$box xMax]) / $dbu}]
    set ${name}_y1 [expr {double([$box yMax]) / $dbu}]
}

# Ports whose names match the patterns, in name and bit order
proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base bit
                lappend found [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
                break
            }
        }
    }
    lmap entry [lsort -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}
}

# Pins spread evenly from one coordinate to another along an edge, each on
# a track of its layer, the layers taken in turn.
proc place_edge {side names from to layers} {
    set tech  [ord::get_db_tech]
    set dbu   [$tech getDbUnitsPerMicron]
    set block [ord::get_db_block]
    set step  [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set layer  [lindex $layers [expr {$index % [llength $layers]}]]
        set grid   [$block findTrackGrid [$tech findLayer $layer]]
        set width  [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
        set along  [expr {$from + ($index + 0.5) * $step}]
        set half   [expr {$::pin_depth / 2}]
        if {$side in {north south}} {
            set tracks [$grid getGridX]
        } else {
            set tracks [$grid getGridY]
        }
        set origin [expr {double([lindex $tracks 0]) / $dbu}]
        set pitch  [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
        set along  [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
        switch $side {
            north { set location [list $along [expr {$::die_y1 - $half}]] }
            south { set location [list $along [expr {$::die_y0 + $half}]] }
            west  { set location [list [expr {$::die_x0 + $half}] $along] }
            east  { set location [list [expr {$::die_x1 - $half}] $along] }
        }
        set size [expr {$side in {north south} ? [list $width $::pin_depth] : [list $::pin_depth $width]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# ============================================================================
# Pass-through over the bank columns
# ============================================================================
# Bit i of llr_in and of llr_out share one x, over the same bank column.
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set box [$inst getBBox]
    if {[$box yMax] == [$core yMax]} {
        lappend columns [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
}
set columns [lsort -real -index 0 $columns]

set llr_in  [ports_matching $pins_north]
set llr_out [ports_matching $pins_south]
set per_column [expr {[llength $llr_in] / [llength $columns]}]
set first 0
foreach column $columns {
    lassign $column x0 x1
    set last [expr {$first + $per_column - 1}]
    place_edge north [lrange $llr_in  $first $last] $x0 $x1 $pin_layers_vertical
    place_edge south [lrange $llr_out $first $last] $x0 $x1 $pin_layers_vertical
    set first [expr {$last + 1}]
}

# ============================================================================
# Stream outputs at the middle band
# ============================================================================
lassign [lindex $columns 0] bank_x0 bank_x1
set bank_height [expr {double([[[ord::get_db] findMaster $bank_master] getHeight]) / $dbu}]
set band_y0 [expr {$core_y0 + $bank_height + $macro_halo}]
set band_y1 [expr {$core_y1 - $bank_height - $macro_halo}]
place_edge east [lreverse [ports_matching $pins_east]] $band_y0 $band_y1 $pin_layers_horizontal

# ============================================================================
# West edge
# ============================================================================
set middle  [expr {($core_y0 + $core_y1) / 2}]
set window0 [expr {$middle - $west_middle_window / 2}]
set window1 [expr {$middle + $west_middle_window / 2}]
place_edge west [lreverse [ports_matching $pins_west_north]] $window1 $core_y1 $pin_layers_horizontal
place_edge west [ports_matching $pins_west_middle] $window0 $window1 $pin_layers_horizontal
place_edge west [lreverse [ports_matching $pins_west_south]] $core_y0 $window0 $pin_layers_horizontal

# ============================================================================
# Every signal port placed
# ============================================================================
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] has no place"
    }
}

save_stage 2_3_pins
