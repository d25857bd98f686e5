# ------------------------------------------------------------------
# cts_post.tcl : Core clock trunk, lane clocks, balance and repair
# ------------------------------------------------------------------

# ORFS sources this file inside a procedure
global block db dbu trunk_master trunk_y trunk_segment trunk_repeaters
global subtree_min subtree_max subtree_children sink_children
global balance_master balance_delays

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set trunk_master [$db findMaster BUFx12_ASAP7_75t_L]
set lane_master  [$db findMaster BUFx4_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "cts_post.tcl: net $name exists"
  }
  $net setSigType CLOCK
  return $net
}

# Buffer centred on x, y (um), legalized with the rest later
proc clock_buffer {master name x y} {
  global block dbu
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set left [expr {round($x * $dbu) - [$master getWidth] / 2}]
  set bottom [expr {round($y * $dbu) - [$master getHeight] / 2}]
  set left [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $left))}]
  set bottom [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $bottom))}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  return $inst
}

proc microns_xy {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Loads (input pins) of a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A buffer between a net and some of its loads, placed at the net's driver
proc buffer_loads {net loads master name} {
  set driver_xy {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_xy [microns_xy $iterm]
    }
  }
  if {![llength $driver_xy]} {
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    set driver_xy [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
  }
  set inst [clock_buffer $master $name {*}$driver_xy]
  set output [clock_net ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $inst
}

proc partition_pin {inst_name pin_name} {
  global block
  return [[$block findInst $inst_name] findITerm $pin_name]
}

# ------------------------------------------------------------------
# Long leaves
# ------------------------------------------------------------------

# The tree builder does not always keep a cluster within its diameter: a
# leaf of 15 tx_data registers in a row spanned 91 um and reached 140 ps
# of clock slew at TT after routing (run top-r2). A leaf whose sinks span
# more than TOP_LEAF_SPAN is cut along its longer side into runs of at
# most that length. Every run gets a twin of the leaf buffer at its
# centre, fed from the leaf buffer's input, so the depth stays the same.
set leaf_span [expr {$::env(TOP_LEAF_SPAN) * $dbu}]
set split_leaves 0
set leaf_twins 0
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]] || [llength $sinks] < 2} {
    continue
  }
  set inner 0
  foreach iterm $sinks {
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set inner 1
    }
  }
  if {$inner} {
    continue
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $leaf_span} {
    continue
  }
  foreach iterm $sinks x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $x $y $iterm]
  }
  set runs {}
  set run {}
  foreach entry [lsort -real -index 0 $keyed] {
    if {[llength $run] && [lindex $entry 0] - [lindex $run 0 0] > $leaf_span} {
      lappend runs $run
      set run {}
    }
    lappend run $entry
  }
  lappend runs $run

  set leaf_inst [$driver getInst]
  set parent [[$leaf_inst findITerm A] getNet]
  set index 0
  foreach run $runs {
    set centre_x [expr {[tcl::mathop::+ {*}[lmap entry $run {lindex $entry 1}]] / double([llength $run]) / $dbu}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap entry $run {lindex $entry 2}]] / double([llength $run]) / $dbu}]
    if {[incr index] == 1} {
      set master [$leaf_inst getMaster]
      $leaf_inst setLocation [expr {round($centre_x * $dbu) - [$master getWidth] / 2}] \
        [expr {round($centre_y * $dbu) - [$master getHeight] / 2}]
      continue
    }
    # Names without the escaped slash of gated leaves, which the SPEF
    # reader cannot match
    set name clkleaf_split_$leaf_twins
    set twin [clock_buffer [$leaf_inst getMaster] $name $centre_x $centre_y]
    set output [clock_net ${name}_out]
    [$twin findITerm A] connect $parent
    [$twin findITerm Y] connect $output
    foreach entry $run {
      set iterm [lindex $entry 3]
      $iterm disconnect
      $iterm connect $output
    }
    incr leaf_twins
  }
  incr split_leaves
}
utl::info FLW 757 "$split_leaves leaves longer than $::env(TOP_LEAF_SPAN) um split, $leaf_twins twin buffers"

# Leaf buffers away from their sinks
#
# The tree builder left some leaf buffers up to 63 um from the centre of
# their sinks, and the APB reset synchronizers' leaf reached 69 ps of slew
# at TT at global route with its BUFx12 35 um away. Every leaf buffer more
# than TOP_LEAF_PULL um from the centre of its sinks is moved to it;
# detailed placement legalizes it with the repair below.
set leaf_pull [expr {$::env(TOP_LEAF_PULL) * $dbu}]
set pulled 0
foreach net [$block getNets] {
  set driver ""
  set xs {}
  set ys {}
  set inner 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set inner 1
    }
  }
  if {$driver eq "" || $inner || [llength $xs] < 2} {
    continue
  }
  set leaf_inst [$driver getInst]
  if {![string match clkbuf_* [$leaf_inst getName]] && ![string match clkleaf_split_* [$leaf_inst getName]]} {
    continue
  }
  set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($driver_x - $centre_x) + abs($driver_y - $centre_y) <= $leaf_pull} {
    continue
  }
  set master [$leaf_inst getMaster]
  $leaf_inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
  incr pulled
}
utl::info FLW 758 "$pulled leaf buffers moved to the centre of their sinks"

# ------------------------------------------------------------------
# Core clock port buffer
# ------------------------------------------------------------------

# The port drives one buffer at the pin. Its output feeds the register
# tree that the tree builder made and the trunk to the partitions.
set port_net [[$block findBTerm core_clk] getNet]
set tree_loads [net_loads $port_net]
set port_buffer [buffer_loads $port_net $tree_loads $trunk_master clktrunk_port]
set root_net [[$port_buffer findITerm Y] getNet]

# ------------------------------------------------------------------
# Core clock trunk
# ------------------------------------------------------------------

# A balanced binary tree over the eight partition pins, on one line just
# above the partition row. Each buffer sits at the mean of the pins it
# serves, so both halves of every level have equal wire, and the last
# level is one buffer right above each pin.
#
# In run top-r2 the global router put most of the 129 um east branch on M2
# and its west twin on M6, and the partition pins spread 42.9 ps. The
# router holds a clock net to M4 and above only while it drives no clock
# pin of a register or a block, so the pin buffers keep every long trunk
# net off M2. No branch is longer than TOP_TRUNK_SEGMENT either, with the
# same number of repeaters in both halves of a level, so a choice between
# M4 and M6 costs a few ps. The drop from the port is shared by every pin
# and needs no repeater.
set trunk_pins {}
foreach entry $::partition_clock_pins {
  lassign $entry inst_name pin_name net_name
  if {$pin_name ne "core_clk"} {
    continue
  }
  set iterm [partition_pin $inst_name $pin_name]
  lappend trunk_pins [list {*}[microns_xy $iterm] $iterm]
}
set trunk_pins [lsort -real -index 0 $trunk_pins]
set trunk_y [expr {[tcl::mathfunc::max {*}[lmap pin $trunk_pins {lindex $pin 1}]] + 3.0}]
set trunk_segment $::env(TOP_TRUNK_SEGMENT)
set trunk_repeaters 0

# Repeaters evenly spaced from x0, y0 to x1, y1 in count segments. The
# net that reaches the far end is returned.
proc trunk_repeat {net x0 y0 x1 y1 count name} {
  global trunk_master trunk_repeaters
  for {set step 1} {$step < $count} {incr step} {
    set fraction [expr {double($step) / $count}]
    set inst [clock_buffer $trunk_master ${name}_r$step \
      [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    [$inst findITerm A] connect $net
    set net [clock_net ${name}_r${step}_out]
    [$inst findITerm Y] connect $net
    incr trunk_repeaters
  }
  return $net
}

proc trunk_centre {pins} {
  set xs [lmap pin $pins {lindex $pin 0}]
  return [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
}

proc trunk_level {pins name} {
  global trunk_master trunk_y trunk_segment
  set x [trunk_centre $pins]
  set inst [clock_buffer $trunk_master $name $x $trunk_y]
  set output [clock_net ${name}_out]
  [$inst findITerm Y] connect $output
  if {[llength $pins] == 1} {
    [lindex $pins 0 2] connect $output
    return $inst
  }
  set half [expr {[llength $pins] / 2}]
  set parts [list [lrange $pins 0 $half-1] [lrange $pins $half end]]
  set reach 0.0
  foreach part $parts {
    set reach [expr {max($reach, abs([trunk_centre $part] - $x))}]
  }
  set count [expr {max(1, int(ceil($reach / $trunk_segment)))}]
  foreach part $parts suffix {0 1} {
    set child_x [trunk_centre $part]
    set net [trunk_repeat $output $x $trunk_y $child_x $trunk_y $count ${name}_$suffix]
    set child [trunk_level $part ${name}_$suffix]
    [$child findITerm A] connect $net
  }
  return $inst
}

set trunk_head [trunk_level $trunk_pins clktrunk]

# The drop from the pin to the trunk head starts at the port buffer
lassign [microns_xy [$port_buffer findITerm Y]] port_x port_y
set trunk_drop [clock_buffer $trunk_master clktrunk_drop $port_x [expr {$port_y - 1.0}]]
[$trunk_drop findITerm A] connect $root_net
set drop_net [clock_net clktrunk_drop_out]
[$trunk_drop findITerm Y] connect $drop_net
[$trunk_head findITerm A] connect $drop_net
utl::info FLW 752 [format "core clock trunk: %d partition pins, trunk at y %.2f um, %d repeaters" \
  [llength $trunk_pins] $trunk_y $trunk_repeaters]

# ------------------------------------------------------------------
# Lane clocks
# ------------------------------------------------------------------

# Each lane clock port feeds its partition pin through one buffer at the port
foreach entry $::partition_clock_pins {
  lassign $entry inst_name pin_name net_name
  if {$pin_name ne "lane_clk"} {
    continue
  }
  set net [$block findNet $net_name]
  set iterm [partition_pin $inst_name $pin_name]
  $iterm connect $net
  if {![regexp {(\d+)} $inst_name -> lane]} {
    error "cts_post.tcl: no lane number in $inst_name"
  }
  buffer_loads $net [net_loads $net] $lane_master clklane_$lane
}

# ------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------

# Leaf nets of a tree that the tree builder made below a net
proc clock_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_buffer 0
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
            set drives_buffer 1
          }
        }
      }
    }
    if {!$drives_buffer} {
      lappend leaves $net
    }
  }
  return $leaves
}

# An SRAM clock pin loads a leaf with 25 fF, as much as a whole cluster of
# flops, and made its leaf the latest of the tree. Each SRAM gets a leaf
# buffer of its own instead, a twin of the leaf buffer nearest to its pin,
# fed from that buffer's input and placed at the pin.
set sram_count 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set root [expr {$net_name eq "core_clk" ? $root_net : [$block findNet $net_name]}]
  lassign [$iterm getAvgXY] found x y
  set nearest  ""
  set distance 0
  foreach net [clock_leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      set length [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$nearest eq "" || $length < $distance} {
        set nearest  $driver
        set distance $length
      }
    }
  }
  if {$nearest eq ""} {
    error "cts_post.tcl: no leaf of [$root getName] for $inst_name/$pin_name"
  }
  set leaf_inst [$nearest getInst]
  set parent ""
  foreach input [$leaf_inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
      set parent [$input getNet]
    }
  }
  if {$parent eq ""} {
    error "cts_post.tcl: leaf driver [$leaf_inst getName] has no input net"
  }
  set name clksram_$sram_count
  set buffer [clock_buffer [$leaf_inst getMaster] $name {*}[microns_xy $iterm]]
  set output [clock_net ${name}_out]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  incr sram_count
  utl::info FLW 753 "$inst_name/$pin_name on $name, a twin of [$leaf_inst getName]"
}

# A gated SRAM keeps its clock gate, which takes the twin's place: fed
# from the input of the leaf buffer nearest to the SRAM's pin and placed
# at the pin.
set gate_count 0
foreach entry $::macro_gates {
  lassign $entry gate_name clock_pin net_name inst_name pin_name
  set gate   [$block findInst $gate_name]
  set iterm  [[$block findInst $inst_name] findITerm $pin_name]
  set root   [expr {$net_name eq "core_clk" ? $root_net : [$block findNet $net_name]}]
  lassign [$iterm getAvgXY] found x y
  set nearest  ""
  set distance 0
  foreach net [clock_leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      set length [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$nearest eq "" || $length < $distance} {
        set nearest  $driver
        set distance $length
      }
    }
  }
  if {$nearest eq ""} {
    error "cts_post.tcl: no leaf of [$root getName] for $gate_name"
  }
  set parent [[[$nearest getInst] findITerm A] getNet]
  if {$parent eq "NULL"} {
    error "cts_post.tcl: leaf driver [[$nearest getInst] getName] has no input net"
  }
  set gate_master [$gate getMaster]
  lassign [microns_xy $iterm] px py
  set core [$block getCoreArea]
  set left   [expr {max([$core xMin], min([$core xMax] - [$gate_master getWidth], round($px * $dbu) - [$gate_master getWidth] / 2))}]
  set bottom [expr {max([$core yMin], min([$core yMax] - [$gate_master getHeight], round($py * $dbu) - [$gate_master getHeight] / 2))}]
  $gate setLocation $left $bottom
  $gate setPlacementStatus PLACED
  [$gate findITerm $clock_pin] connect $parent
  incr gate_count
  utl::info FLW 759 "$inst_name/$pin_name on its clock gate $gate_name, beside [[$nearest getInst] getName]"
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------
# Subtree balance of the top's own sinks
# ------------------------------------------------------------------

# The tree builder makes the ungated register tree and each gated tree
# apart and matches them only on their means: run top-r5 came out of the
# tree with the top's sinks 119.7 ps apart by this estimate, 98 ps of it
# inside the ungated tree. Each subtree is matched here on its earliest
# and latest sinks instead, against a window that ends at the latest sink
# and is TOP_BALANCE_WINDOW ps wide. Going down from the root, a subtree
# that fits the window's width but starts early gets LVT delay buffers at
# its input, as many as bring it nearest the window's centre at
# TOP_BALANCE_STEP ps a buffer. One wider than the window, or one that a
# whole buffer would take past its end, is split into its own subtrees.
# Delay is only added, so the latest sink stays where the tree builder put
# it. The partition pins are balanced apart, on the means, below.
set balance_master [$db findMaster $::env(TOP_BALANCE_BUFFER)]
set balance_window $::env(TOP_BALANCE_WINDOW)
set balance_step   $::env(TOP_BALANCE_STEP)

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_output {inst} {
  foreach name {Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# Earliest and latest sink below each clock cell, and the cells on each net
proc subtree_ranges {root_net} {
  global subtree_min subtree_max subtree_children sink_children
  array unset subtree_min
  array unset subtree_max
  array unset subtree_children
  array unset sink_children
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "is_clock==1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "bas_lane"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend sink_children([$net getName]) [list $iterm $arrival]
    }
    while {$net ne "NULL" && [$net getName] ne [$root_net getName]} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set name [$driver getName]
      if {![info exists subtree_min($name)]} {
        set subtree_min($name) $arrival
        set subtree_max($name) $arrival
        set input [clock_input $driver]
        set parent [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        if {$parent ne "NULL"} {
          lappend subtree_children([$parent getName]) $name
        }
      } else {
        set subtree_min($name) [expr {min($subtree_min($name), $arrival)}]
        set subtree_max($name) [expr {max($subtree_max($name), $arrival)}]
      }
      set input [clock_input $driver]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  return $arrivals
}

# One delay buffer in front of a clock input; its own input is returned
set balance_delays 0
proc balance_delay {input} {
  global balance_master balance_delays
  set delay [clock_buffer $balance_master clkbalance_$balance_delays {*}[microns_xy $input]]
  set net [$input getNet]
  set output [clock_net clkbalance_${balance_delays}_out]
  $input disconnect
  $input connect $output
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $output
  incr balance_delays
  return [$delay findITerm A]
}

for {set round 0} {$round < $::env(TOP_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set arrivals [subtree_ranges $root_net]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest   [tcl::mathfunc::max {*}$arrivals]
  if {$round == 0} {
    set high $latest
    set low  [expr {$high - $balance_window}]
  }
  set outside 0
  foreach arrival $arrivals {
    if {$arrival < $low} {
      incr outside
    }
  }
  utl::info FLW 761 [format "subtree balance %d: top sinks %.1f to %.1f ps (%.1f apart), window %.1f to %.1f ps, %d sinks early" \
    $round $earliest $latest [expr {$latest - $earliest}] $low $high $outside]
  if {!$outside} {
    break
  }

  set actions 0
  set pending [list [$root_net getName]]
  while {[llength $pending]} {
    set net_name [lindex $pending 0]
    set pending [lrange $pending 1 end]

    # A sink on a net that also feeds clock cells is a subtree of its own
    if {[info exists sink_children($net_name)] && [info exists subtree_children($net_name)]} {
      foreach entry $sink_children($net_name) {
        lassign $entry input arrival
        set count [expr {int(round((($low + $high) / 2.0 - $arrival) / $balance_step))}]
        while {$count > 0 && $count * $balance_step > $high - $arrival + $balance_step / 2.0} {
          incr count -1
        }
        if {$arrival >= $low || $count <= 0} {
          continue
        }
        for {set index 0} {$index < $count} {incr index} {
          set input [balance_delay $input]
        }
        incr actions
      }
    }
    if {![info exists subtree_children($net_name)]} {
      continue
    }
    foreach name $subtree_children($net_name) {
      set first $subtree_min($name)
      set last  $subtree_max($name)
      if {$first >= $low} {
        continue
      }
      # Buffers to the window's centre, none past its end. A subtree wider
      # than the window, or one that a whole buffer would take past its
      # end, is split into its own subtrees.
      set inst     [$block findInst $name]
      set shortest [expr {$low - $first}]
      set longest  [expr {$high - $last}]
      set count [expr {int(round(($shortest + $longest) / 2.0 / $balance_step))}]
      while {$count > 0 && $count * $balance_step > $longest + $balance_step / 2.0} {
        incr count -1
      }
      if {$last - $first > $balance_window || $count == 0} {
        set output [clock_output $inst]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        if {$net ne "NULL" && [info exists subtree_children([$net getName])]} {
          lappend pending [$net getName]
        }
        continue
      }
      set input [clock_input $inst]
      for {set index 0} {$index < $count} {incr index} {
        set input [balance_delay $input]
      }
      incr actions
    }
  }
  if {!$actions} {
    break
  }
}
set early {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "is_clock==1"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "bas_lane" && [get_property $pin arrival_max_rise] < $low} {
    lappend early [format "%s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
utl::info FLW 762 "subtree balance: $balance_delays delay buffers, [llength $early] sinks early: [lrange $early 0 5]"

# ------------------------------------------------------------------
# Top sinks against partition sinks
# ------------------------------------------------------------------

# The partition's own tree, from its timing view: the clock tree path of
# core_clk, earliest and latest rise. A view taken before the partition's
# tree has none, and TOP_LANE_TREE_PS stands in.
proc lane_tree_latency {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    error "cts_post.tcl: no core_clk pin in $lib_file"
  }
  set end [string first {pin(} $text [expr {$start + 5}]]
  set pin_text [string range $text $start $end]
  set latency {}
  foreach kind {min max} {
    if {[regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
           $pin_text -> value]} {
      lappend latency $value
    }
  }
  return $latency
}

set lane_latency [lane_tree_latency $::env(TOP_LANE_SLOW)]
if {[llength $lane_latency] == 2} {
  set lane_tree [expr {([lindex $lane_latency 0] + [lindex $lane_latency 1]) / 2.0}]
  utl::info FLW 754 [format "partition core clock tree %.1f to %.1f ps at SS" {*}$lane_latency]
} else {
  set lane_tree $::env(TOP_LANE_TREE_PS)
  utl::warn FLW 755 "the partition view has no core_clk clock tree path, $lane_tree ps assumed"
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set register_pins {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "is_clock==1"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "bas_lane"} {
    lappend register_pins $pin
  }
}
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == bas_lane" *] -filter "name == core_clk"]

# Buffers are added one at a time at the start of the earlier side, the
# register tree or the trunk, until the mean partition sink leads the mean
# top sink by TOP_BALANCE_LEAD ps, within half a buffer. The lead is set
# against the trunk's growth from the placement wires to the routed ones.
set register_loads [lsearch -all -inline -not -exact [net_loads $root_net] [$trunk_drop findITerm A]]
set trunk_loads    [list [$trunk_drop findITerm A]]
set step 15.0
set lead $::env(TOP_BALANCE_LEAD)
for {set count 0} {$count < 40} {incr count} {
  estimate_parasitics -placement
  set partition_arrival [expr {[mean_arrival $partition_pins] + $lane_tree}]
  set register_arrival  [mean_arrival $register_pins]
  set gap [expr {$partition_arrival + $lead - $register_arrival}]
  utl::info FLW 756 [format "balance %d: partition sinks %.1f ps, top sinks %.1f ps, gap %.1f ps with a lead of %.1f ps" \
    $count $partition_arrival $register_arrival $gap $lead]
  if {[info exists last_gap]} {
    set step [expr {max(5.0, abs($last_gap - $gap))}]
  }
  if {abs($gap) <= $step / 2.0} {
    break
  }
  set last_gap $gap
  if {$gap > 0} {
    set net [[lindex $register_loads 0] getNet]
    buffer_loads $net $register_loads $delay_master clkdelay_top_$count
  } else {
    set net [[lindex $trunk_loads 0] getNet]
    buffer_loads $net $trunk_loads $delay_master clkdelay_trunk_$count
  }
}
global_connect

# ------------------------------------------------------------------
# Repair with the built tree
# ------------------------------------------------------------------

# Port budgets count from the built tree, so the constraints are read again
# The platform bars every *xp* cell, the HB delay cells among them. Hold
# repair may use those in front of the SRAM inputs, which need 50 ps.
read_sdc $::env(TOP_SDC)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
estimate_parasitics -placement

# Hold on the tx_ready paths is repaired apart, to TOP_TX_HOLD_MARGIN and
# only while setup keeps TOP_TX_SETUP_KEEP. At a common 30 ps margin,
# hold buffers took this port's whole setup slack before routing, and it
# ended at -70.3 ps (run top-r2). The false path lives only in this pass.
# Paths into the partitions carry their larger hold margin in both passes
# (partition_hold.tcl).
source $::env(TOP_FLOW)/partition_hold.tcl
partition_hold_margin $::env(TOP_PARTITION_HOLD_EXTRA)
set tx_ready_port [get_ports tx_ready]
set_false_path -hold -from $tx_ready_port
repair_timing_helper
unset_path_exceptions -hold -from $tx_ready_port
repair_timing -hold -hold_margin $::env(TOP_TX_HOLD_MARGIN) -setup_margin $::env(TOP_TX_SETUP_KEEP) -verbose
partition_hold_margin 0
source $::env(FLOW_COMMON)/vt_swap.tcl
detailed_placement
check_placement -verbose
