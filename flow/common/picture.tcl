# Picture of a layout from its DEF: LEFS, DEF, IMAGE and, if given, RESOLUTION (um a pixel)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set resolution 0.3
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE)
