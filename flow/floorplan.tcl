# ============================================================================
# floorplan.tcl : frozen core outline, tracks and routing layers
# ============================================================================

source [file dirname [info script]]/setup.tcl

# ============================================================================
# Areas
# ============================================================================
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ============================================================================
# Outline
# ============================================================================
# The core is frozen in settings.tcl. The size that the synthesized cell
# area would give is printed beside it, so that growth of the netlist
# shows before the layout fills up.
set sized_area   [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]
set sized_height [expr {sqrt($sized_area / $aspect_ratio)}]
set sized_width  [expr {$aspect_ratio * $sized_height}]

puts [format "floorplan: frozen core %.2f x %.2f um, from %d um2 routed at %.0f%%" \
          $core_width $core_height $routed_area [expr {100 * $utilization}]]
puts [format "floorplan: cells %.0f um2 (x %.2f), macros %.0f um2, sized core %.2f x %.2f um" \
          $cell_area $cell_growth $macro_area $sized_width $sized_height]
puts [format "floorplan: planned cells %d um2, macros %d um2, core %d x %d um" \
          $planned_cell_area $planned_macro_area $planned_core_width $planned_core_height]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
    -site      asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layer_low-$signal_layer_high -clock $clock_layer_low-$clock_layer_high

save_stage 2_1_floorplan
