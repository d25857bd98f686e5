# ------------------------------------------------------------------
# eco.tcl : Vt swap ECO on the routed database
# ------------------------------------------------------------------

# The routed database is timed with extracted parasitics, read for each
# corner apart. Setup misses are repaired by Vt swaps alone, since twins
# share one footprint and the wires stay as routed. A detailed route on a
# routed database with new cells routed every net again over the old
# wires (280,000 markers in the partition), so no repair here adds cells or
# moves a pin. Hold is repaired at the tree and global route; a hold miss
# left here is reported and stands. ECO_ODB and ECO_SPEF are read and
# ECO_OUT written.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ECO_SPEF comes from eco_extract.tcl, since extraction in this session
# would drop the router's patch wires from the database written here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc eco_summary {label} {
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  utl::info FLW 741 [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $label $setup [total_negative_slack -max] $hold]
  return [list $setup $hold]
}

# Place, footprint and pin nets of every cell, which the wires rely on
proc eco_footprints {block} {
  set places {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "-" : "[[$iterm getMTerm] getName]:[$net getName]"}
    }]
    lappend places [list [$inst getName] [$inst getLocation] [$inst getOrient] \
      [$master getWidth] [$master getHeight] $nets]
  }
  return $places
}

# Setup by Vt swap
set footprints [eco_footprints $block]
set net_count  [llength [$block getNets]]
lassign [eco_summary "before the ECO"] setup hold
if {$setup < 0} {
  repair_timing -setup -sequence vt_swap -setup_margin 0 -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_buffering -verbose
}
if {[eco_footprints $block] ne $footprints || [llength [$block getNets]] != $net_count} {
  error "eco.tcl: the repair moved, resized, added, removed or reconnected a cell"
}

lassign [eco_summary "after the ECO"] setup hold
if {$hold < 0} {
  report_checks -path_delay min -group_path_count 5 -format end
  utl::warn FLW 744 [format "hold misses %.1f ps after the ECO, not repaired here" $hold]
}
if {$setup < 0} {
  report_checks -path_delay max -group_path_count 5 -format end
  utl::warn FLW 745 [format "setup misses %.1f ps after the ECO" $setup]
}
orfs_write_db $::env(ECO_OUT)
