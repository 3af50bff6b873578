set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The supply straps above the cells would hide them.
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/TopVia1 false} \
  -display_option {Layers/TopMetal1 false} \
  $::env(PICTURE_FILE)
