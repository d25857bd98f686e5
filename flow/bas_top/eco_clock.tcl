# ------------------------------------------------------------------
# eco_clock.tcl : Core clock balance by Vt swaps on the routed top
# ------------------------------------------------------------------

# Run top-r5 came out of the tree with the top's own core_clk sinks 122.9
# ps apart at SS in sign-off's timer: the ungated register tree late (up
# to 516.8 ps, the twins of split leaves latest) and the Benes input tree
# early (from 393.9 ps). The specification's 100 ps over every sink, the
# partitions' flops included, was then missed, and eight tx_data
# registers were 52.6 ps from the mean against sign-off's 50 ps for
# registers on port paths.
#
# This stage moves sinks by Vt swaps of the top's clock buffers and clock
# gates, which keep their footprint, so the routed wires stay valid and no
# cell moves. Each round times the design afresh, gives every top sink its
# window, and swaps, for each sink outside it, the highest tree node on
# its path whose every sink stays inside its window after a swap of
# ECO_CLOCK_STEP ps: to the faster twin for a late sink, to the slower for
# an early one. Nodes that also feed a partition pin are left alone, so the
# partition pins keep their balance, and no node changes direction. Before
# the rounds and after each, data cells on paths under
# ECO_CLOCK_SETUP_MARGIN ps of setup go to their faster twins.
#
# Windows: every top sink lies within a window of ECO_CLOCK_EVERY_PS less
# ECO_CLOCK_EVERY_MARGIN that holds the partitions' sinks (pin arrival plus
# the partition view's clock tree path, earliest and latest), placed where
# the fewest ps of moves are needed; a register on a port path also lies
# within ECO_CLOCK_PORT_PS less ECO_CLOCK_PORT_MARGIN of the mean arrival
# of the top's sinks. A round whose swaps take setup under
# ECO_CLOCK_SETUP_FLOOR ps or hold under ECO_CLOCK_HOLD_FLOOR ps (or under
# their figures before the round, where those were lower) is undone and
# ends the stage.
#
# The SPEF is read before the constraints, as in sign-off, so that the
# port budgets' reference pins (the register nearest the mean arrival)
# are chosen on extracted wires. ECO_ODB and ECO_SPEF are read and ECO_OUT
# written.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set every_window [expr {$::env(ECO_CLOCK_EVERY_PS) - $::env(ECO_CLOCK_EVERY_MARGIN)}]
set port_window  [expr {$::env(ECO_CLOCK_PORT_PS) - $::env(ECO_CLOCK_PORT_MARGIN)}]
set step         $::env(ECO_CLOCK_STEP)
set setup_floor  $::env(ECO_CLOCK_SETUP_FLOOR)
set hold_floor   $::env(ECO_CLOCK_HOLD_FLOOR)

# ------------------------------------------------------------------
# Sinks and tree
# ------------------------------------------------------------------

# The partition's own tree from its slow view: clock tree path of core_clk,
# earliest and latest rise
proc eco_lane_tree {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  set end [string first {pin(} $text [expr {$start + 5}]]
  set pin_text [string range $text $start $end]
  set latency {}
  foreach kind {min max} {
    if {[regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
           $pin_text -> value]} {
      lappend latency $value
    }
  }
  if {$start < 0 || [llength $latency] != 2} {
    error "eco_clock.tcl: no core_clk clock tree path in $lib_file"
  }
  return $latency
}
lassign [eco_lane_tree $::env(TOP_LANE_SLOW)] lane_tree_min lane_tree_max

# Clock pins of the top's core_clk registers and SRAMs, and the partitions'
set sinks {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "is_clock==1"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "bas_lane"} {
    lappend sinks $pin
  }
}
set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == bas_lane" *] -filter "name == core_clk"]
if {[llength $sinks] == 0 || [llength $lane_pins] != 8} {
  error "eco_clock.tcl: [llength $sinks] top sinks and [llength $lane_pins] partition pins found"
}

# Registers on port paths of core_clk: the ends of the timed paths from
# the inputs and to the outputs, so that exceptions count as in sign-off.
# The test inputs are left out, as sign-off holds them by case analysis in
# both modes.
set register_names [dict create]
foreach cell [all_registers -clock core_clk -cells] {
  dict set register_names [get_full_name $cell] 1
}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en scan_mode}} {
    lappend inputs $port
  }
}
set port_names [dict create]
foreach {way ports} [list from $inputs to [all_outputs]] {
  foreach path [find_timing_paths -$way $ports -path_delay max -path_group core_clk -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path [expr {$way eq "from" ? "endpoint" : "startpoint"}]]
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] && [dict exists $register_names [get_full_name $cells]]} {
      dict set port_names [get_full_name $cells] 1
    }
  }
}

# Tree nodes above a pin: the driver of each net up to the port, through
# the data input of buffers and the clock input of clock gates
proc eco_chain {pin} {
  set chain {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set chain [linsert $chain 0 [get_full_name $cell]]
    set pin [get_pins -quiet [get_full_name $cell]/A]
    if {$pin eq ""} {
      set pin [get_pins -quiet [get_full_name $cell]/CLK]
    }
    if {$pin eq ""} {
      break
    }
  }
  return $chain
}

# Nodes that feed a partition pin stay as they are
set shared [dict create]
foreach pin $lane_pins {
  foreach node [eco_chain $pin] {
    dict set shared $node 1
  }
}

# Sinks of each node, root first on each chain
set chains {}
set node_sinks [dict create]
set index 0
foreach pin $sinks {
  set chain [eco_chain $pin]
  lappend chains $chain
  foreach node $chain {
    dict lappend node_sinks $node $index
  }
  incr index
}

# Vt twin of a node, one step faster (1) or slower (-1)
proc eco_clock_twin {name step} {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $stem[lindex $order $index]]
  return [expr {$twin eq "NULL" ? "" : [list $inst $twin]}]
}

# ------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------

proc eco_arrivals {pins} {
  return [lmap pin $pins {expr {[get_property $pin arrival_max_rise]}}]
}

proc eco_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc eco_summary {label arrivals lane_arrivals port_flags} {
  global lane_tree_min lane_tree_max
  set lane_lo [expr {[tcl::mathfunc::min {*}$lane_arrivals] + $lane_tree_min}]
  set lane_hi [expr {[tcl::mathfunc::max {*}$lane_arrivals] + $lane_tree_max}]
  set top_lo [tcl::mathfunc::min {*}$arrivals]
  set top_hi [tcl::mathfunc::max {*}$arrivals]
  set mean [eco_mean $arrivals]
  set port_dev 0.0
  foreach arrival $arrivals flag $port_flags {
    if {$flag} {
      set port_dev [expr {max($port_dev, abs($arrival - $mean))}]
    }
  }
  global sinks
  set slew 0.0
  foreach pin $sinks {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  utl::info FLW 771 [format "%s: top sinks %.1f to %.1f ps (%.1f apart), partition sinks %.1f to %.1f ps by the view, every sink %.1f ps apart, port registers up to %.1f ps from the mean %.1f ps, setup %.1f ps, hold %.1f ps, clock pin slew up to %.1f ps at SS" \
    $label $top_lo $top_hi [expr {$top_hi - $top_lo}] $lane_lo $lane_hi \
    [expr {max($top_hi, $lane_hi) - min($top_lo, $lane_lo)}] $port_dev $mean [worst_slack -max] [worst_slack -min] $slew]
  return [list $lane_lo $lane_hi $mean]
}

set port_flags [lmap pin $sinks {dict exists $port_names [get_full_name [get_cells -of_objects $pin]]}]
utl::info FLW 772 "[llength $sinks] top sinks, [tcl::mathop::+ {*}$port_flags] on port paths, [dict size $node_sinks] tree nodes, [dict size $shared] shared with the partitions"

set arrivals [eco_arrivals $sinks]
lassign [eco_summary "before the clock ECO" $arrivals [eco_arrivals $lane_pins] $port_flags] lane_lo lane_hi mean

# The every-sink window holds the partitions' sinks. Its start is the one
# that needs the fewest ps of moves, searched in 1 ps steps.
set best_cost ""
for {set start [expr {floor($lane_hi - $every_window)}]} {$start <= $lane_lo} {set start [expr {$start + 1.0}]} {
  set cost 0.0
  foreach arrival $arrivals {
    set cost [expr {$cost + max(0.0, $start - $arrival) + max(0.0, $arrival - $start - $every_window)}]
  }
  if {$best_cost eq "" || $cost < $best_cost} {
    set best_cost $cost
    set window_lo $start
  }
}
if {$best_cost eq ""} {
  error "eco_clock.tcl: the partitions' sinks span more than $every_window ps"
}
set window_hi [expr {$window_lo + $every_window}]
utl::info FLW 773 [format "every-sink window %.1f to %.1f ps" $window_lo $window_hi]

# The top's own sinks keep to a narrower window of ECO_CLOCK_TOP_PS less
# ECO_CLOCK_TOP_MARGIN inside that one, placed the same way
set top_window [expr {$::env(ECO_CLOCK_TOP_PS) - $::env(ECO_CLOCK_TOP_MARGIN)}]
set best_cost ""
for {set start $window_lo} {$start + $top_window <= $window_hi} {set start [expr {$start + 1.0}]} {
  set cost 0.0
  foreach arrival $arrivals {
    set cost [expr {$cost + max(0.0, $start - $arrival) + max(0.0, $arrival - $start - $top_window)}]
  }
  if {$best_cost eq "" || $cost < $best_cost} {
    set best_cost $cost
    set top_lo $start
  }
}
set window_lo $top_lo
set window_hi [expr {$top_lo + $top_window}]
utl::info FLW 779 [format "top-sink window %.1f to %.1f ps" $window_lo $window_hi]

# ------------------------------------------------------------------
# Setup by faster twins on the data paths
# ------------------------------------------------------------------

# A sink moved earlier takes setup from the paths into it. On every path
# under ECO_CLOCK_SETUP_MARGIN ps, each driver that has a faster twin and
# keeps ECO_HOLD_KEEP ps of hold is swapped, for up to ten passes. Clock
# cells are left to the rounds. Pins are read before any query that frees
# the paths.
proc eco_setup_repair {margin hold_keep} {
  set swaps 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set path_pins {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      lappend path_pins [lmap point [get_property $path points] {get_property $point pin}]
    }
    set chosen [dict create]
    foreach pins $path_pins {
      foreach pin $pins {
        if {[get_property $pin direction] ne "output" || [get_property $pin is_clock]} {
          continue
        }
        set cells [get_cells -quiet -of_objects $pin]
        if {![llength $cells] || [get_property $cells ref_name] eq "bas_lane"} {
          continue
        }
        set name [get_full_name $cells]
        if {[dict exists $chosen $name]} {
          continue
        }
        set twin [eco_clock_twin $name 1]
        set slack [get_property $pin slack_min]
        if {$twin eq "" || ($slack ne "INF" && $slack < $hold_keep)} {
          continue
        }
        dict set chosen $name $twin
      }
    }
    if {![dict size $chosen]} {
      break
    }
    dict for {name twin} $chosen {
      lassign $twin inst master
      $inst swapMaster $master
    }
    incr swaps [dict size $chosen]
    sta::delays_invalid
  }
  return $swaps
}

set setup_margin $::env(ECO_CLOCK_SETUP_MARGIN)
set hold_keep    $::env(ECO_HOLD_KEEP)
set setup_swaps [eco_setup_repair $setup_margin $hold_keep]
utl::info FLW 778 [format "%d data cells swapped for setup before the rounds: setup %.1f ps, hold %.1f ps" \
  $setup_swaps [worst_slack -max] [worst_slack -min]]

# ------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------

set direction [dict create]
set total_swaps 0
for {set round 0} {$round < 12} {incr round} {
  set mean [eco_mean $arrivals]
  set bounds {}
  set outside 0
  foreach arrival $arrivals flag $port_flags {
    set lo $window_lo
    set hi $window_hi
    if {$flag} {
      set lo [expr {max($lo, $mean - $port_window)}]
      set hi [expr {min($hi, $mean + $port_window)}]
    }
    lappend bounds [list $lo $hi]
    if {$arrival < $lo || $arrival > $hi} {
      incr outside
    }
  }
  if {$outside == 0} {
    break
  }

  # For each sink outside its window, the highest node that moves it the
  # right way and keeps every sink under it inside its window
  set chosen [dict create]
  foreach chain $chains arrival $arrivals bound $bounds {
    lassign $bound lo hi
    if {$arrival > $hi} {
      set way 1
    } elseif {$arrival < $lo} {
      set way -1
    } else {
      continue
    }
    foreach node $chain {
      if {[dict exists $shared $node] || [dict exists $chosen $node]} {
        continue
      }
      if {[dict exists $direction $node] && [dict get $direction $node] != $way} {
        continue
      }
      set twin [eco_clock_twin $node $way]
      if {$twin eq ""} {
        continue
      }
      # A late sink may stay late and an early one early, but no sink
      # may leave its window on the other side
      set fits 1
      foreach sink [dict get $node_sinks $node] {
        lassign [lindex $bounds $sink] sink_lo sink_hi
        set moved [expr {[lindex $arrivals $sink] - $way * $step}]
        if {($way == 1 && $moved < $sink_lo) || ($way == -1 && $moved > $sink_hi)} {
          set fits 0
          break
        }
      }
      if {$fits} {
        dict set chosen $node [list $way {*}$twin]
        break
      }
    }
  }
  if {![dict size $chosen]} {
    utl::info FLW 774 "round $round: $outside sinks outside their window, no node left to swap"
    break
  }

  set setup_before [worst_slack -max]
  set hold_before  [worst_slack -min]
  set undo {}
  dict for {node swap} $chosen {
    lassign $swap way inst twin
    lappend undo [list $inst [$inst getMaster]]
    $inst swapMaster $twin
    dict set direction $node $way
  }
  sta::delays_invalid
  set round_setup_swaps [eco_setup_repair $setup_margin $hold_keep]
  incr setup_swaps $round_setup_swaps
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  if {$setup < min($setup_floor, $setup_before) || $hold < min($hold_floor, $hold_before)} {
    foreach entry $undo {
      lassign $entry inst master
      $inst swapMaster $master
    }
    sta::delays_invalid
    utl::info FLW 775 [format "round %d: %d swaps undone, setup %.1f ps, hold %.1f ps" $round [dict size $chosen] $setup $hold]
    break
  }
  incr total_swaps [dict size $chosen]
  set arrivals [eco_arrivals $sinks]
  utl::info FLW 776 [format "round %d: %d sinks outside, %d swaps, %d data cells for setup, setup %.1f ps, hold %.1f ps" \
    $round $outside [dict size $chosen] $round_setup_swaps $setup $hold]
}

sta::delays_invalid
set arrivals [eco_arrivals $sinks]
eco_summary "after the clock ECO" $arrivals [eco_arrivals $lane_pins] $port_flags
utl::info FLW 777 "$total_swaps clock cells and $setup_swaps data cells swapped"
orfs_write_db $::env(ECO_OUT)
