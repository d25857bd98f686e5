# ------------------------------------------------------------------
# lane_views.tcl : Abstract and one timing view of bas_lane
# ------------------------------------------------------------------

set corner $::env(TOP_LANE_CORNER)
set views  $::env(TOP_LANE_VIEWS)
file mkdir $views

read_db $::env(TOP_LANE_ODB)

switch $corner {
  slow    { set libs $::env(WC_NLDM_LIB_FILES) }
  typical { set libs $::env(TC_NLDM_LIB_FILES) }
  fast    { set libs $::env(BC_NLDM_LIB_FILES) }
  default { error "lane_views.tcl: TOP_LANE_CORNER must be slow, typical or fast, not $corner" }
}
foreach lib [concat $libs $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib] {
  read_liberty $lib
}

# A database from the clock tree on has propagated clocks
set ::clock_tree_built [regexp {/[456]_[^/]*\.odb$} $::env(TOP_LANE_ODB)]

# write_timing_model counts a port's driving cell into every arc, which
# made hold at the top look 23 ps better than flat timing, and adds a
# port's set_load to its pin capacitance. The partition's SDC is read
# with both skipped, so the view has the pins' own drive and load.
foreach command {set_driving_cell set_load} {
  rename $command lane_views_$command
  proc $command {args} {}
}
set ::SIGNOFF_MODE func
read_sdc $::env(TOP_LANE_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename lane_views_$command $command
}

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TOP_LANE_SPEF)] && $::env(TOP_LANE_SPEF) ne ""} {
  read_spef $::env(TOP_LANE_SPEF)
} else {
  estimate_parasitics -placement
}

set view $views/bas_lane_$corner.lib
write_timing_model -library_name bas_lane_$corner -cell_name bas_lane $view

# Before the tree, the view still gives each clock pin a clock tree path
# (the unbuffered clock net, up to 166 ps at SS), and a top with ideal
# clocks subtracts it from every output arc, so outputs would seem to
# change before the clock edge. Those arcs are dropped from such a view.
if {!$::clock_tree_built} {
  set file [open $view]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0 && ![string match *clock_tree_path* [join $group]]} {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set file [open $view w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}

# Every data input pin (not the clock pins) holds the views' slew limit (view_limits.tcl)
source $::env(FLOW_COMMON)/view_limits.tcl
view_input_slew $view $view_input_slew_ps

# The abstract does not depend on the corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/bas_lane.lef
}
puts "lane_views.tcl: wrote the $corner view of [file tail $::env(TOP_LANE_ODB)] to $views"
