# ------------------------------------------------------------------
# cts_post.tcl : Macro clock pins, constraints and repair after the tree
# ------------------------------------------------------------------

set block [ord::get_db_block]

# Nets of the buffered tree below a root, leaves last in each branch. A
# clock gate ends a branch, since its own tree is balanced apart.
proc clock_tree_nets {block root} {
  set nets {}
  set pending [list [$block findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
            set leaf 0
          }
        }
      }
    }
    lappend nets [list $net $leaf]
  }
  return $nets
}

proc clock_pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# Each macro gets a clock buffer of its own beside its clock pins, so the
# pins see a short wire with a sharp edge; a macro behind clock gates gets
# its gates there instead. The buffer is tried on every net
# of the register tree. It is kept on the net that clocks the macro
# earliest while the spread of all sinks on the tree stays within
# CTS_MACRO_SKEW ps (40 unless set), since the macro's 50 ps input hold gains whatever
# it is clocked ahead of the registers that feed it.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set buffer_name BUFx12_ASAP7_75t_L
if {[info exists ::env(CTS_MACRO_BUFFER)]} {
  set buffer_name $::env(CTS_MACRO_BUFFER)
}
set skew_limit 40
if {[info exists ::env(CTS_MACRO_SKEW)]} {
  set skew_limit $::env(CTS_MACRO_SKEW)
}
set master [[ord::get_db] findMaster $buffer_name]
set core   [$block getCoreArea]
set pins_of {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root
  dict lappend pins_of [list $inst_name $root] $pin_name
}
# Each entry: the cell that feeds the macro's clock pins, its clock input,
# the pins and the clock root. A held-off pin gets a new buffer; a gated
# pin keeps its clock gate, which is moved beside the pins it clocks and
# tried on the tree nets in the same way.
set feeds {}
set index 0
dict for {key pin_names} $pins_of {
  lassign $key inst_name root
  set inst   [$block findInst $inst_name]
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
  set net    [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set iterms [lmap pin_name $pin_names {$inst findITerm $pin_name}]
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend feeds [list $buffer A $iterms $root "clkbuf_macro_$index"]
  incr index
}
foreach entry $::macro_gates {
  lassign $entry gate_name clock_pin root
  set gate   [$block findInst $gate_name]
  set iterms {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend iterms $iterm
    }
  }
  if {![llength $iterms]} {
    error "cts_post.tcl: clock gate $gate_name clocks no macro"
  }
  lappend feeds [list $gate $clock_pin $iterms $root $gate_name]
}

foreach feed $feeds {
  lassign $feed buffer input_name iterms root feed_name
  set input [$buffer findITerm $input_name]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  set feed_master [$buffer getMaster]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$feed_master getWidth], $x))}] \
    [expr {max([$core yMin], min([$core yMax] - [$feed_master getHeight], $y))}]
  $buffer setPlacementStatus PLACED
  set pin_names [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]

  # Flop clock pins of that clock, gated ones too, and the macros on the tree
  set tree  [clock_tree_nets $block $root]
  set sinks [get_pins -quiet [all_registers -clock [get_clocks $root] -edge_triggered -clock_pins]]
  foreach item $tree {
    foreach iterm [[lindex $item 0] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }

  # Each tree net in turn
  set best ""
  set fallback ""
  foreach item $tree {
    set tree_net [lindex $item 0]
    $input connect $tree_net
    estimate_parasitics -placement
    set macro   [tcl::mathfunc::max {*}[lmap iterm $iterms {clock_pin_arrival $iterm}]]
    set times   [concat [lmap pin $sinks {get_property $pin arrival_max_rise}] \
                  [lmap iterm $iterms {clock_pin_arrival $iterm}]]
    set spread  [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set trial   [list $tree_net $macro $spread]
    if {$spread <= $skew_limit && ($best eq "" || $macro < [lindex $best 1])} {
      set best $trial
    }
    if {$fallback eq "" || $spread < [lindex $fallback 2]} {
      set fallback $trial
    }
    $input disconnect
  }
  if {$best eq ""} {
    set best $fallback
  }
  lassign $best best_net arrival spread
  $input connect $best_net
  utl::info FLW 722 [format "%s on %s from %s, %.1f ps, tree spread %.1f ps" \
    [join $pin_names {, }] $feed_name [$best_net getName] $arrival $spread]
}
global_connect

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
