# Picture of a layout from its DEF: LEFS, DEF, IMAGE, and HEIGHT (pixels) or RESOLUTION (um a pixel)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Scale from the die's height
set die [[ord::get_db_block] getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]
if {[info exists ::env(HEIGHT)]} {
  set resolution [expr {$die_height / $::env(HEIGHT)}]
} else {
  set resolution $::env(RESOLUTION)
}

# Signal wires and the M1 and M2 rails are left out. At a few pixels a row
# the rails alone paint the core solid and hide the cells. Rows, the supply
# straps from M3 up, pins and macros stay.
save_image -resolution $resolution \
  -display_option {{Shape Types/Routing/*} false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Rows/asap7sc7p5t true} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE)
puts "picture [file tail $::env(IMAGE)]: [format %.4f $resolution] um a pixel"
