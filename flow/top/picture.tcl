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

save_image -width 1600 -display_option {Layers/* false} $::env(PICTURE_OUT)
