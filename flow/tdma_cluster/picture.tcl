# Picture of the placed tdma_cluster: partitions and spine cells, no wires.
# Cells are drawn only above about one pixel a row, hence the width.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(PLACED_DEF)

save_image -width 1100 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Blockages/* false} \
  $::env(PICTURE)
