# ============================================================================
# taps.tcl : well taps and row end caps
# ============================================================================

source [file dirname [info script]]/setup.tcl

# Rows are cut round the macros by the halo, and each row end gets a cap.
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

save_stage 2_4_taps
