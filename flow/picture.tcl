# ============================================================================
# picture.tcl : picture of a placed or routed layout
# ============================================================================
# Run in openroad with DEF and IMAGE set, since openroad cannot read the
# router's databases.

source [file dirname [info script]]/settings.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [list $bank_master $buffer_master] {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Supply wires and instance names hidden, so that cells and macros show
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(IMAGE)
