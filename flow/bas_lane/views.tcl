# ------------------------------------------------------------------
# views.tcl : Abstract and one timing view of the partition
# ------------------------------------------------------------------

# One corner a session, so that each view keeps its own clock-to-output
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
switch $corner {
  slow    { set libs $::env(WC_NLDM_LIB_FILES) }
  typical { set libs $::env(TC_NLDM_LIB_FILES) }
  fast    { set libs $::env(BC_NLDM_LIB_FILES) }
  default { error "views.tcl: VIEW_CORNER must be slow, typical or fast, not $corner" }
}
foreach lib [concat $libs $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# write_timing_model counts a port's driving cell into every arc, and a
# port's load into its pin capacitance, so both are skipped while the
# constraints are read and the view keeps the pins' own drive and load.
foreach command {set_driving_cell set_load} {
  rename $command views_$command
  proc $command {args} {}
}
set ::SIGNOFF_MODE    func
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename views_$command $command
}
read_spef $::env(VIEW_SPEF)

file mkdir $views
write_timing_model -library_name bas_lane_$corner -cell_name bas_lane $views/bas_lane_$corner.lib
source $::env(FLOW_COMMON)/view_limits.tcl
set limited [view_input_slew $views/bas_lane_$corner.lib $view_input_slew_ps]
puts "views.tcl: $limited data input pins limited to $view_input_slew_ps ps of slew"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/bas_lane.lef
}
puts "views.tcl: wrote the $corner view to $views"
