# Picture of the placed or routed tdma_cluster: PARTITION_LEF, DEF, PICTURE, HEIGHT (pixels)
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)

# Die at the given height
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set resolution [expr {[lindex $area 3] / $::env(HEIGHT)}]

# Layer colours need the GUI, so the drawing runs in it. The M8 and M9 mesh
# covers about two thirds of the die, so it is drawn faint over the cells.
# Signal wires and the M1 and M2 rails are left out, as in the partition's
# picture.
gui::show {
  gui::set_display_controls "Layers/M8" color "#8080ff20"
  gui::set_display_controls "Layers/M9" color "#ffd70018"
  save_image -area $area -resolution $resolution \
    -display_option {{Shape Types/Routing/*} false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Misc/Instances/Pins} true} \
    -display_option {{Misc/Instances/Blockages} false} \
    -display_option {Blockages/Placement false} \
    -display_option {Rows/asap7sc7p5t true} \
    -display_option {{Misc/Scale bar} true} \
    $::env(PICTURE)
} false
puts "picture [file tail $::env(PICTURE)]: [format %.4f $resolution] um a pixel"
