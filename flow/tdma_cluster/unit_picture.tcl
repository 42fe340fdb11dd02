# Picture of the top with the spine's cells coloured by unit: PARTITION_LEF, DEF, PICTURE, HEIGHT (pixels)
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]
source [file join [file dirname [info script]] unit_map.tcl]

# Die at the given height
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set resolution [expr {$height / $::env(HEIGHT)}]

# Legend
# It stands to the right of the die. Labels are sized in pixels, so the
# legend's place and spacing are given in pixels too.
set area [list 0 0 [expr {$width + 1000 * $resolution}] $height]
set x [expr {$width + 40 * $resolution}]
set y [expr {$height - 60 * $resolution}]
set step [expr {36 * $resolution}]
set text_x [expr {$x + 55 * $resolution}]

gui::show {
  foreach {key group colour title} $units {
    dict set group_of $key $group
  }
  foreach id $cells {
    if {[info exists unit($id)]} {
      gui::highlight_inst [[odb::dbInst_getInst $block $id] getName] [dict get $group_of $unit($id)]
    }
  }

  gui::add_label $x $y "tdma_cluster spine cells by unit ([file tail $::env(DEF)])" "left center" white 20
  foreach {key group colour title} $units {
    set y [expr {$y - $step}]
    gui::add_label $x $y "\u2588\u2588" "left center" $colour 18
    gui::add_label $text_x $y "[dict get $count $key]  $title" "left center" white 16
  }
  set y [expr {$y - $step}]
  gui::add_label $text_x $y "[llength $unmapped]  unmapped (grey outline)" "left center" white 16
  set y [expr {$y - 1.5 * $step}]
  gui::add_label $x $y "Registers and the flow's own cells go by their names," "left center" white 14
  set y [expr {$y - 0.7 * $step}]
  gui::add_label $x $y "other logic by the unit of most of its loads, else of its drivers." "left center" white 14

  save_image -area $area -resolution $resolution \
    -display_option {Nets/* false} \
    -display_option {{Shape Types/*} false} \
    -display_option {{Instances/Physical/*} false} \
    -display_option {{Misc/Instances/Blockages} false} \
    -display_option {{Misc/Instances/Pins} false} \
    -display_option {Blockages/Placement false} \
    -display_option {Rows/asap7sc7p5t true} \
    -display_option {{Misc/Scale bar} true} \
    -display_option {{Misc/Labels} true} \
    $::env(PICTURE)
} false
puts "picture [file tail $::env(PICTURE)]: [format %.4f $resolution] um a pixel"
