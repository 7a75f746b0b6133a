# ============================================================================
# global_place.tcl : first global placement, before the chains
# ============================================================================

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round($macro_halo * $dbu)}]

# ============================================================================
# Density in the channels
# ============================================================================
# The lane channels between facing banks, and the middle band between the
# bank rows, are held below full density to leave sites for hold buffers
# and the late change beside the bank pins. The limits hold for global
# placement only, and are taken off before legalization.
set north {}
set south {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set box [$inst getBBox]
    if {[$box yMax] == [$core yMax]} {
        lappend north [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    } else {
        lappend south [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}

set limits {}
foreach row [list $north $south] {
    set row [lsort -integer -index 0 $row]
    for {set index 0} {$index < [llength $row]} {incr index 2} {
        lassign [lindex $row $index] left_x0 left_x1 y0 y1
        lassign [lindex $row [expr {$index + 1}]] right_x0
        set limit [odb::dbBlockage_create $block [expr {$left_x1 + $halo}] $y0 [expr {$right_x0 - $halo}] $y1]
        $limit setMaxDensity $channel_density
        lappend limits $limit
    }
}
set band_y0 [expr {[lindex $south 0 3] + $halo}]
set band_y1 [expr {[lindex $north 0 2] - $halo}]
set lanes_x0 [lindex [lsort -integer -index 0 $north] 0 0]
set limit [odb::dbBlockage_create $block $lanes_x0 $band_y0 [$core xMax] $band_y1]
$limit setMaxDensity $band_density
lappend limits $limit

# ============================================================================
# Placement
# ============================================================================
global_placement -density $place_density -timing_driven -routability_driven

foreach limit $limits {
    odb::dbBlockage_destroy $limit
}

save_stage 3_1_global
