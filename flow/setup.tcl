# ============================================================================
# setup.tcl : libraries, design and constraints for every stage
# ============================================================================

source [file dirname [info script]]/settings.tcl

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD)
set top      $::env(TOP)
set macros   $::env(MACROS)

set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================
# The slow corner in the three thresholds, LVT first, and the macros' own
# typical-only views.
set lib_files {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend lib_files [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
foreach macro $macros {
    lappend lib_files $platform/lib/NLDM/$macro.lib
}

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    lappend lef_files $platform/lef/$macro.lef
}

foreach file $lib_files {
    read_liberty $file
}

# ============================================================================
# Design
# ============================================================================
# A stage starts from the database of the stage before, the first one from
# the synthesized netlist.
if {[info exists ::env(START_DB)]} {
    read_db $::env(START_DB)
} else {
    foreach file $lef_files {
        read_lef $file
    }
    read_verilog $::env(NETLIST)
    link_design $top
}

read_sdc $::env(SDC)

# The flow leaves the scan enable free, so that it gets a buffer tree and
# the shift paths are repaired with the functional ones.
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl

# Layers are known once the floorplan has made the tracks.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $signal_layer_low-$signal_layer_high -clock $clock_layer_low-$clock_layer_high
}

# ============================================================================
# Saving a stage
# ============================================================================
source [file dirname [info script]]/spare_list.tcl

proc save_stage {name} {
    write_db  $::build/$name.odb
    write_def $::build/$name.def
}
