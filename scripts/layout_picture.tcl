# picture of a placed block from its DEF: PICTURE_LEFS, PICTURE_DEF, PICTURE_OUT
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# cells and macros with their names, the M5 straps, no signal wiring
save_image -width 1200 \
  -display_option {Layers/* false} \
  -display_option {Layers/M5 true} \
  -display_option {Nets/Signal false} \
  -display_option {Instances/* true} \
  $::env(PICTURE_OUT)
