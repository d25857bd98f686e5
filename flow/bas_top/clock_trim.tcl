# ------------------------------------------------------------------
# clock_trim.tcl : Routed trim of the top's core clock tree
# ------------------------------------------------------------------

# The subtree balance after the tree (cts_post.tcl) works on the placement
# wire model. Routed, the ungated register tree comes out earlier than the
# gated trees (run top-r12: top sinks 445.7 to 518.3 ps at SS), and global
# route's estimate reads each sink 21.5 to 56.2 ps later than the routed
# tree with no fixed offset by subtree (run top-r6), so no earlier stage
# can place the last delays.
#
# This stage times the routed database with its extracted parasitics at
# SS, without derates, as the clock reports do. Top sinks are grouped by
# the point where delay goes in: the input of the leaf buffer that drives
# them, or the sink's own clock pin where its net also feeds clock cells.
# A group whose earliest sink lies more than TRIM_WINDOW ps before the
# latest top sink gets LVT delay buffers (TRIM_BUFFER) at its point, as
# many as bring its mean nearest the window's centre without its latest
# member passing the latest sink. Delay is only added, so the latest sink
# stays where it is.
#
# The design is timed again after each of at most TRIM_ROUNDS rounds, and
# each buffer counts at the mean delay of the last round's buffers
# (TRIM_STEP ps before the first). An edited net loses part of its
# annotation, and the timer then reads it without wires: in a probe on run
# top-r12's database a leaf came out 26 ps earlier with a buffer added.
# The SPEF is therefore rewritten so that the buffer placed at a point
# takes the point's pin on the routed net, and the short nets between the
# buffers stay without parasitics.
#
# The buffers are legalized with every other cell held, and the whole
# design is routed again from its guides (reroute.tcl). TRIM_ODB,
# TRIM_SPEF and TRIM_OUT name the routed database, its extracted SPEF and
# the result; TRIM_TIMED_SPEF is the rewritten SPEF.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_COMMON)/reroute.tcl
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
set master [$db findMaster $::env(TRIM_BUFFER)]
if {$master eq "NULL"} {
  error "clock_trim.tcl: no master $::env(TRIM_BUFFER)"
}
set window $::env(TRIM_WINDOW)
set step   $::env(TRIM_STEP)

# ------------------------------------------------------------------
# Routed arrivals
# ------------------------------------------------------------------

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

# {key {point {arrival ...}}} of the top's core clock sinks. A sink behind
# a trim buffer keeps its own pin as the point.
proc top_groups {} {
  set points   {}
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "is_clock==1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "bas_lane"} {
      continue
    }
    set iterm  [sta::sta_to_db_pin $pin]
    set net    [$iterm getNet]
    set driver [driver_of $net]
    set point  $iterm
    if {$driver ne "" && ![string match clktrim_* [[$driver getInst] getName]]
        && [leaf_net $net] && [[$driver getInst] findITerm A] ne "NULL"} {
      set point [[$driver getInst] findITerm A]
    }
    set key [[$point getInst] getName]/[[$point getMTerm] getName]
    dict set points $key $point
    dict lappend arrivals $key [rise $pin]
  }
  set groups {}
  dict for {key point} $points {
    dict set groups $key [list $point [dict get $arrivals $key]]
  }
  return $groups
}

proc spread {groups} {
  set all {}
  dict for {key group} $groups {
    lappend all {*}[lindex $group 1]
  }
  return [list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

# Buffers that bring a group's mean nearest the window's centre, none
# taking its latest member past the latest sink
proc trim_count {arrivals high window step} {
  set first [tcl::mathfunc::min {*}$arrivals]
  set last  [tcl::mathfunc::max {*}$arrivals]
  if {$first >= $high - $window} {
    return 0
  }
  set mean  [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set count [expr {max(1, int(round(($high - $window / 2.0 - $mean) / $step)))}]
  while {$count > 0 && $last + $count * $step > $high} {
    incr count -1
  }
  return $count
}

# ------------------------------------------------------------------
# SPEF with the buffers in the points' places
# ------------------------------------------------------------------

set channel [open $::env(TRIM_SPEF)]
set spef [read $channel]
close $channel
set map_at [string first "*NAME_MAP\n" $spef]
if {$map_at < 0} {
  error "clock_trim.tcl: no name map in $::env(TRIM_SPEF)"
}
set map_end [string first "\n\n" $spef $map_at]
set spef_names {}
foreach line [split [string range $spef $map_at $map_end] \n] {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    dict set spef_names [string map {\\ {}} $name] $index
  }
}
set spef_next  [expr {[tcl::mathfunc::max {*}[dict values $spef_names]] + 1}]
set spef_pairs {}
set spef_added ""

proc spef_stand_in {point inst_name} {
  global spef_names spef_next spef_pairs spef_added
  set name [string map {\\ {}} [[$point getInst] getName]]
  if {![dict exists $spef_names $name]} {
    error "clock_trim.tcl: [[$point getInst] getName] is not in the SPEF's name map"
  }
  lappend spef_pairs "*[dict get $spef_names $name]:[[$point getMTerm] getName] " "*$spef_next:A "
  append spef_added "*$spef_next $inst_name\n"
  incr spef_next
}

proc spef_read {} {
  global spef map_at spef_pairs spef_added
  set at [expr {$map_at + [string length "*NAME_MAP\n"]}]
  set channel [open $::env(TRIM_TIMED_SPEF) w]
  puts -nonewline $channel [string map $spef_pairs \
    [string range $spef 0 [expr {$at - 1}]]$spef_added[string range $spef $at end]]
  close $channel
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TRIM_TIMED_SPEF)
  }
}

# ------------------------------------------------------------------
# Trim rounds
# ------------------------------------------------------------------

set groups [top_groups]
lassign [spread $groups] low high
utl::info FLW 771 [format "routed at SS: top sinks %.1f to %.1f ps (%.1f apart)" $low $high [expr {$high - $low}]]

# The script is OpenROAD's main script, where return is an error
if {$high - $low <= $window} {
  orfs_write_db $::env(TRIM_OUT)
  exit 0
}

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

set added   0
set changed {}
set trim_nets {}
set trims   {}
for {set round 1} {$round <= $::env(TRIM_ROUNDS) && $high - $low > $window} {incr round} {
  set round_buffers {}
  dict for {key group} $groups {
    lassign $group point arrivals
    set count [trim_count $arrivals $high $window $step]
    if {!$count} {
      continue
    }
    dict incr trims $key $count

    # Each new buffer goes between the point and its net, so the last one
    # made drives the point's old net
    set first_on_net [expr {[lsearch -exact $trim_nets [[$point getNet] getName]] < 0}]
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
      lappend changed $parent $output
      lappend trim_nets ${name}_out
      lappend round_buffers $name
      set input [$inst findITerm A]
      incr added
    }
    if {$first_on_net} {
      spef_stand_in $point [[$input getInst] getName]
    }
  }
  if {![llength $round_buffers]} {
    break
  }
  spef_read

  set delays [lmap name $round_buffers {
    expr {[rise [get_pins $name/Y]] - [rise [get_pins $name/A]]}
  }]
  set step [expr {[tcl::mathop::+ {*}$delays] / double([llength $delays])}]
  set groups [top_groups]
  lassign [spread $groups] low high
  utl::info FLW 772 [format "round %d: %d delay buffers at %.1f ps each, top sinks %.1f to %.1f ps (%.1f apart)" \
    $round [llength $round_buffers] $step $low $high [expr {$high - $low}]]
}
utl::info FLW 773 "[dict size $trims] points trimmed with $added delay buffers ($::env(TRIM_BUFFER))"
dict for {key count} $trims {
  utl::info FLW 774 "  $key: $count"
}

# ------------------------------------------------------------------
# Legalization and route
# ------------------------------------------------------------------

if {!$added} {
  error "clock_trim.tcl: no group could take a delay buffer"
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

reroute_from_guides 5_5_trim $::env(TRIM_ROUTE_RETRIES)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "clock_trim.tcl: unrouted nets after the trim's route"
}
orfs_write_db $::env(TRIM_OUT)
