foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
save_image -resolution 0.1 $::env(LAYOUT_IMAGE)
