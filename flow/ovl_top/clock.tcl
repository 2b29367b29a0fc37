# The partitions' clock pins are sinks whose Liberty gives their own insertion delay, so the tree
# reaches them earlier than the top's registers by that much. The gates of pipes 4 to 7 stay in
# the tree and are balanced against the free branches.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
