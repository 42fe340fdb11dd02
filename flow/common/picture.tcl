# Picture of a layout from its DEF: LEFS, DEF and IMAGE from the environment
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -resolution 0.3 $::env(IMAGE)
