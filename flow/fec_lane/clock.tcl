# CLOCK TREES
set_routing_layers -clock M4-M6
clock_tree_synthesis -max_skew $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable
