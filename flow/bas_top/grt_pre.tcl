# ------------------------------------------------------------------
# grt_pre.tcl : Partition hold margin for global route
# ------------------------------------------------------------------

# Global route reads the long port wires into the partitions slow, and
# their hold up to 44.5 ps better than sign-off (run top-r5). Those paths
# are repaired with TOP_PARTITION_HOLD_EXTRA ps more hold uncertainty at the
# partitions' clock pins, which grt_post.tcl takes off again.
source $::env(TOP_FLOW)/partition_hold.tcl
partition_hold_margin $::env(TOP_PARTITION_HOLD_EXTRA)
