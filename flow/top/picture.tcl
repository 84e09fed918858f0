set platform $::env(FLOW_PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_lef $::env(TOP_BANK_LEF)
read_def $::env(PICTURE_DEF)

# cells and macros with their names, and the layers asked for
set options [list -display_option {Layers/* false} -display_option {Instances/* true} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_LAYERS)]} {
    foreach layer $::env(PICTURE_LAYERS) { lappend options -display_option [list Layers/$layer true] }
}
save_image -width 1600 {*}$options $::env(PICTURE_OUT)
