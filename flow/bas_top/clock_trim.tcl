# ------------------------------------------------------------------
# clock_trim.tcl : Routed trim of the top's core clock tree
# ------------------------------------------------------------------

# The subtree balance after the tree (cts_post.tcl) works on the placement
# wire model. Routed, run top-r6's ungated register tree came out 29.8 ps
# earlier on average than that model while the gated trees moved by
# -19.1 to +4.4 ps, and the top's own sinks spread 63.8 ps at SS against
# the plan's 40 ps. Global route's estimate read each sink 21.5 to 56.2 ps
# later than the routed tree, with no fixed offset by subtree, so no
# earlier stage can place the last delays.
#
# This stage times the routed database with its extracted parasitics at
# SS, without derates, as the clock reports do, and adds LVT delay buffers
# where the routed tree came out early:
#
# - top sinks: a sink earlier than the window TRIM_TOP_WINDOW ps wide that
#   ends at the latest top sink gets buffers at the input of the leaf
#   buffer that drives it, or at its own clock pin where its net also
#   feeds clock cells, as many as bring the leaf's mean nearest the
#   window's centre, without any of its sinks passing the window's end;
# - partition pins: a pin earlier than the window TRIM_PIN_WINDOW ps wide
#   that ends at the latest pin gets buffers at the input of the trunk
#   buffer that drives it alone, by the same rule.
#
# Delay is only added, so the latest sink and the latest pin stay where
# they are. Each buffer is counted at TRIM_STEP ps. The buffers are
# legalized with every other cell fixed, the changed nets are routed again
# from global route, and the fill is put back. TRIM_ODB, TRIM_SPEF and
# TRIM_OUT name the routed database, its extracted SPEF and the result.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(TRIM_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TRIM_SPEF)
}
unset_timing_derate

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set master [$db findMaster $::env(TRIM_BUFFER)]
if {$master eq "NULL"} {
  error "clock_trim.tcl: no master $::env(TRIM_BUFFER)"
}
set step       $::env(TRIM_STEP)
set top_window $::env(TRIM_TOP_WINDOW)
set pin_window $::env(TRIM_PIN_WINDOW)

# Arrival at SS, the slowest corner, as the latest over the loaded corners
proc rise {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "clock_trim.tcl: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A net whose loads are all sinks (no clock cell with a used output)
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        return 0
      }
    }
  }
  return 1
}

# Top sinks grouped by the point where delay goes in: the leaf buffer's
# input, or the sink's own clock pin
set groups {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "is_clock==1"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "bas_lane"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [driver_of $net]
  if {$driver ne "" && [leaf_net $net] && [[$driver getInst] findITerm A] ne "NULL"} {
    set point [[$driver getInst] findITerm A]
    set key [[$driver getInst] getName]/A
  } else {
    set point $iterm
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict lappend groups $key [list [rise $pin] $point]
}

set top_high -1e9
set top_low  1e9
dict for {key items} $groups {
  foreach item $items {
    set top_high [expr {max($top_high, [lindex $item 0])}]
    set top_low  [expr {min($top_low, [lindex $item 0])}]
  }
}

# Partition pins, each fed alone by a trunk buffer
set pins {}
set pin_high -1e9
set pin_low  1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bas_lane"} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  set net [$iterm getNet]
  set driver [driver_of $net]
  if {$driver eq "" || [llength [$net getITerms]] != 2} {
    error "clock_trim.tcl: [$inst getName]/core_clk is not fed alone by a buffer"
  }
  # The pin's own arrival is that of the partition's first clock cells,
  # as the clock reports take it; the buffer's output stands in here.
  set arrival [rise [get_pins [[$driver getInst] getName]/Y]]
  lappend pins [list [$inst getName] $arrival [[$driver getInst] findITerm A]]
  set pin_high [expr {max($pin_high, $arrival)}]
  set pin_low  [expr {min($pin_low, $arrival)}]
}
utl::info FLW 771 [format "routed at SS: top sinks %.1f to %.1f ps (%.1f apart), partition pins %.1f to %.1f ps (%.1f apart)" \
  $top_low $top_high [expr {$top_high - $top_low}] $pin_low $pin_high [expr {$pin_high - $pin_low}]]

# Buffers that bring a group's mean nearest the window's centre, none
# taking its latest member past the window's end
proc trim_count {arrivals high window step} {
  set first [tcl::mathfunc::min {*}$arrivals]
  set last  [tcl::mathfunc::max {*}$arrivals]
  if {$first >= $high - $window} {
    return 0
  }
  set mean  [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set count [expr {max(0, int(round(($high - $window / 2.0 - $mean) / $step)))}]
  while {$count > 0 && $last + $count * $step > $high} {
    incr count -1
  }
  return $count
}

set plan {}
dict for {key items} $groups {
  set count [trim_count [lmap item $items {lindex $item 0}] $top_high $top_window $step]
  if {$count} {
    lappend plan [list [lindex $items 0 1] $count $key]
  }
}
foreach entry $pins {
  lassign $entry name arrival point
  set count [trim_count [list $arrival] $pin_high $pin_window $step]
  if {$count} {
    lappend plan [list $point $count $name/core_clk]
  }
}

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------

# Fill comes out, and every cell but the new buffers is held in place
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

global_route -start_incremental

set added 0
set changed {}
foreach entry $plan {
  lassign $entry point count key
  set net [$point getNet]
  lappend changed $net
  lassign [$point getAvgXY] found x y
  set input $point
  for {set index 0} {$index < $count} {incr index} {
    set name clktrim_$added
    set inst [odb::dbInst_create $block $master $name]
    set core [$block getCoreArea]
    set left   [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set bottom [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    set parent [$input getNet]
    $input disconnect
    $input connect $output
    [$inst findITerm A] connect $parent
    [$inst findITerm Y] connect $output
    lappend changed $output
    set input [$inst findITerm A]
    incr added
  }
}
utl::info FLW 772 "[llength $plan] trims, $added delay buffers ($::env(TRIM_BUFFER), $step ps each at SS)"
foreach entry $plan {
  lassign $entry point count key
  utl::info FLW 773 "  $key: $count"
}

# One free site either side of each new buffer, so that the flops it is
# legalized beside keep their pin access (run top-r7 stopped with DRT-1231
# on a flop's D pin after the trim's buffers were packed among them)
global_connect
set_placement_padding -instances [get_cells clktrim_*] -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net [lsort -unique $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_trim.rpt

set arguments {}
foreach {variable flag} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                         VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend arguments $flag $::env($variable)
  }
}
# A detailed route on a routed database can stop with DRT-1231 (a pin
# without an access point) on a net that the edit did not touch. The
# wires of each such pin's net are taken up as well, and the route is run
# again, at most TRIM_ROUTE_RETRIES times; a fourth stop fails the stage.
set retries [expr {[info exists ::env(TRIM_ROUTE_RETRIES)] ? $::env(TRIM_ROUTE_RETRIES) : 3}]
# The error's text reaches only the log, so the route's messages are
# also written to a file of their own and read from there.
set route_log $::env(REPORTS_DIR)/5_trim_route.log
for {set attempt 0} {1} {incr attempt} {
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_trim_drc.rpt -verbose 1 {*}$arguments} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  if {$attempt >= $retries || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    error "clock_trim.tcl: detailed route stopped ($message)"
  }
  # The message may escape the brackets of a flattened name, the database not
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "clock_trim.tcl: no instance for the pin $pin_name in: $message"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net eq "NULL"} {
    error "clock_trim.tcl: no net on the pin $pin_name in: $message"
  }
  utl::warn FLW 774 "detailed route stopped at $pin_name, the wires of [$net getName] taken up, route run again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_trim_$attempt.rpt
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(TRIM_OUT)
