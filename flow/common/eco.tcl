# ------------------------------------------------------------------
# eco.tcl : Vt swap ECO on the routed database
# ------------------------------------------------------------------

# The routed database is timed with extracted parasitics, read for each
# corner apart. Setup misses are repaired by Vt swaps alone, since twins
# share one footprint and the wires stay as routed. A detailed route on a
# routed database with new cells routed every net again over the old
# wires (280,000 markers in the partition), so no repair here adds cells or
# moves a pin. Hold misses left by the tree and global route are mended by
# swaps to slower twins, and slew over ECO_MAX_SLEW ps by swaps of the
# driver to its faster twin. ECO_ODB and ECO_SPEF are read and ECO_OUT
# written.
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

set footprints [eco_footprints $block]
set net_count  [llength [$block getNets]]
lassign [eco_summary "before the ECO"] setup hold

# Vt twin of a master, one step slower (SL to L to R) or faster
proc eco_twin {block master step} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $stem[lindex $order $index]]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# The database keeps the brackets of a bus register's name escaped, and
# the timer gives them bare, so a flop is looked up both ways.
proc eco_driver {block pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    return ""
  }
  return $inst
}

# Setup by swaps to the faster twin. repair_timing's own Vt swap crashed
# in the global router's callback on the routed top (run top-r2), so the
# swaps are made here. On each missing path every driver whose output
# keeps ECO_HOLD_KEEP ps of hold slack is swapped, and the design is timed
# again for each pass.
set hold_keep $::env(ECO_HOLD_KEEP)
set setup_swaps 0
for {set pass 0} {$pass < 10} {incr pass} {
  set path_pins {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    lappend path_pins $pins
  }
  set chosen {}
  foreach pins $path_pins {
    foreach pin $pins {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [eco_driver $block $pin]
      if {$inst eq "" || [dict exists $chosen [$inst getName]]} {
        continue
      }
      set twin [eco_twin $block [$inst getMaster] 1]
      set slack [get_property $pin slack_min]
      if {$twin eq "" || ($slack ne "INF" && $slack < $hold_keep)} {
        continue
      }
      dict set chosen [$inst getName] [list $inst $twin]
    }
  }
  dict for {name swap} $chosen {
    lassign $swap inst twin
    $inst swapMaster $twin
  }
  incr setup_swaps [dict size $chosen]
  if {![dict size $chosen]} {
    break
  }
}
utl::info FLW 749 "$setup_swaps cells swapped to their faster twin for setup"

# Hold by swaps to the slower twin. This flow's timer reads hold a few ps
# off sign-off's, so paths within ECO_HOLD_MARGIN ps count as missing. On
# each such path the first cell
# whose output keeps ECO_SETUP_KEEP ps of setup slack is swapped. The pins
# of a pass's paths are read before any other query, since a slack query
# or a swap frees the paths, and the design is timed again for each pass.
set setup_keep  $::env(ECO_SETUP_KEEP)
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_swaps 0
for {set pass 0} {$pass < 20} {incr pass} {
  set path_pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    lappend path_pins $pins
  }
  set chosen {}
  foreach pins $path_pins {
    foreach pin $pins {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [eco_driver $block $pin]
      if {$inst eq ""} {
        continue
      }
      set twin [eco_twin $block [$inst getMaster] -1]
      set slack [get_property $pin slack_max]
      if {$twin eq "" || ($slack ne "INF" && $slack < $setup_keep)} {
        continue
      }
      dict set chosen [$inst getName] [list $inst $twin]
      break
    }
  }
  dict for {name swap} $chosen {
    lassign $swap inst twin
    $inst swapMaster $twin
  }
  incr hold_swaps [dict size $chosen]
  if {![dict size $chosen]} {
    break
  }
}
utl::info FLW 746 "$hold_swaps cells swapped to their slower twin for hold"

# Slew at sign-off's limit, by swaps of the driver to its faster twin where
# hold keeps its margin
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set chosen {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    utl::warn FLW 748 "slew miss at $name, not a cell pin, left as it is"
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [eco_driver $block $driver]
    if {$inst eq ""} {
      continue
    }
    set twin [eco_twin $block [$inst getMaster] 1]
    set slack [get_property $driver slack_min]
    if {$twin ne "" && ($slack eq "INF" || $slack > $::env(HOLD_SLACK_MARGIN))} {
      dict set chosen [$inst getName] [list $inst $twin]
    }
  }
}
dict for {name swap} $chosen {
  lassign $swap inst twin
  $inst swapMaster $twin
}
set slew_swaps [dict size $chosen]
utl::info FLW 747 "$slew_swaps drivers swapped to their faster twin for slew"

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
