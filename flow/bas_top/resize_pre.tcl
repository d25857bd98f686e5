# ------------------------------------------------------------------
# resize_pre.tcl : Fanout limit of the placement repair
# ------------------------------------------------------------------

# The placement repair (repair_design in 3_4_place_resized) splits every
# signal net with more than TOP_MAX_FANOUT loads. In run top-r4 one BUFx10
# in u_core_regs drove 101 gate inputs within 22 x 15 um, which no slew or
# capacitance estimate flagged, and after routing 25 of them reached up to
# 337.4 ps at FF against the 320 ps limit. The limit holds in this stage
# only: ORFS reads 2_floorplan.sdc again at the next one, so neither the
# clock tree, the later repairs nor the hand-off SDC see it.
set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]
utl::info FLW 762 "placement repair fanout limit $::env(TOP_MAX_FANOUT)"
