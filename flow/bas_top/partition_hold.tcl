# ------------------------------------------------------------------
# partition_hold.tcl : Extra hold uncertainty at the partition pins
# ------------------------------------------------------------------

# The constraints give core_clk and the lane clocks 10 ps of hold
# uncertainty. A margin above that is put on the partitions' clock pins,
# where the checks of every path into a partition are made; 0 takes it off.
proc partition_hold_margin {extra} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == bas_lane" *] -filter "name == core_clk || name == lane_clk"]
  if {[llength $pins] != 16} {
    error "partition_hold.tcl: expected 16 partition clock pins, found [llength $pins]"
  }
  if {$extra > 0} {
    set_clock_uncertainty -hold [expr {10.0 + $extra}] $pins
  } else {
    unset_clock_uncertainty -hold $pins
  }
  utl::info FLW 763 "partition clock pins: $extra ps of extra hold uncertainty"
}
