# ------------------------------------------------------------------
# grt_post.tcl : Partition hold margin off, then the Vt swap
# ------------------------------------------------------------------

partition_hold_margin 0
source $::env(FLOW_COMMON)/vt_swap.tcl
