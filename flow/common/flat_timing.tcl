# ------------------------------------------------------------------
# flat_timing.tcl : Flat timing of bas_top with its partitions
# ------------------------------------------------------------------

# Run in sta. FLAT_TOP_NETLIST and FLAT_LANE_NETLIST are the two levels'
# netlists, FLAT_TOP_SPEF_<CORNER> and FLAT_LANE_SPEF_<CORNER> their
# parasitics (empty before routing), FLAT_MODE func or shift, FLAT_REPORT
# the summary to write.
set root      [file normalize [file join [file dirname [info script]] ../..]]
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set mode      $::env(FLAT_MODE)
set report    $::env(FLAT_REPORT)
set corners   {ss ff}
set lib_names {AO_*_%s_nldm_211120.lib.gz INVBUF_*_%s_nldm_220122.lib.gz OA_*_%s_nldm_211120.lib.gz
               SIMPLE_*_%s_nldm_211120.lib.gz SEQ_*_%s_nldm_220123.lib}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  foreach name $lib_names {
    foreach vt {LVT RVT SLVT} {
      set file [glob $lib_dir/asap7sc7p5t_[format [string map [list * $vt] $name] $process]]
      read_liberty -corner $corner $file
    }
  }

  # The SRAM macros have a typical view only, so both corners carry it.
  foreach macro {fakeregfile_64x64 fakeram7_256x256 fakeram_256x128} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# ------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------

# The partition comes as its netlist, never as its Liberty view, so that
# paths through the boundary are timed cell by cell.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design bas_top

# A partition missing from the lane netlist links as an empty black box,
# so every instance must hold cells.
set partitions [get_cells -quiet -filter "ref_name == bas_lane" u_lane*]
if {[llength $partitions] != 8} {
  error "flat_timing.tcl: [llength $partitions] partitions linked, 8 expected"
}
foreach partition $partitions {
  if {![llength [get_cells -quiet [get_full_name $partition]/*]]} {
    error "flat_timing.tcl: [get_full_name $partition] has no cells, its netlist is missing"
  }
}

# A SPEF of another design would leave most nets unannotated with only
# warnings, so its design name is checked first.
proc spef_design {file} {
  set channel [open $file]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set design ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} {
      break
    }
  }
  close $channel
  return $design
}

set parasitics 0
foreach corner $corners {
  set name [string toupper $corner]
  set top_spef  [expr {[info exists ::env(FLAT_TOP_SPEF_$name)] ? $::env(FLAT_TOP_SPEF_$name) : ""}]
  set lane_spef [expr {[info exists ::env(FLAT_LANE_SPEF_$name)] ? $::env(FLAT_LANE_SPEF_$name) : ""}]
  if {($top_spef eq "") != ($lane_spef eq "")} {
    error "flat_timing.tcl: parasitics at $corner for one level only"
  }
  if {$top_spef eq ""} {
    continue
  }
  foreach {file design} [list $top_spef bas_top $lane_spef bas_lane] {
    set found [spef_design $file]
    if {$found ne $design} {
      error "flat_timing.tcl: $file is a SPEF of '$found', $design expected"
    }
  }
  # Without -name every read replaces the corner's parasitics, so the
  # partitions are read into the set that the top's read made.
  read_spef -corner $corner $top_spef
  foreach partition $partitions {
    read_spef -name $corner -corner $corner -path [get_full_name $partition] $lane_spef
  }
  incr parasitics
}
if {$parasitics != 0 && $parasitics != [llength $corners]} {
  error "flat_timing.tcl: parasitics at $parasitics of [llength $corners] corners"
}

# Every connected driver must be annotated. The tree's dummy loads drive
# no net, and unused ports have none, so both are left out.
# with_output_to_variable runs its command in its own scope and hides any
# error, so the command is built here and its summary line is required.
foreach corner [expr {$parasitics ? $corners : {}}] {
  with_output_to_variable annotation [list report_parasitic_annotation -name $corner -report_unannotated]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "flat_timing.tcl: no parasitic annotation report at $corner"
  }
  set unannotated {}
  foreach line [split $annotation "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Found* $pin] || [llength [get_ports -quiet $pin]]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {![llength [get_pins -quiet $pin]] || ([llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1)} {
      lappend unannotated $pin
    }
  }
  if {[llength $unannotated]} {
    error "flat_timing.tcl: [llength $unannotated] connected drivers without parasitics at $corner, first [lrange $unannotated 0 4]"
  }
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Clocks are propagated once a tree is built, which is whenever
# parasitics are read.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {$parasitics > 0}]
read_sdc $root/constraints/bas_top.sdc

# ------------------------------------------------------------------
# Worst slack per clock
# ------------------------------------------------------------------

# Paths launched and captured by one clock, ports included. Crossings
# between clocks are bounded by each level's own exceptions and are left
# to the sign-off of that level.
set out [open $report w]
puts $out "flat timing of bas_top, mode $mode, [expr {$parasitics ? {with parasitics} : {placed, without parasitics, ideal clocks}}]"
puts $out [format "%-12s %-6s %-6s %10s  %s" clock corner check wns_ps endpoint]
set failed 0
foreach clock [lsort [lmap object [all_clocks] {get_property $object name}]] {
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -from [get_clocks $clock] -to [get_clocks $clock] \
                   -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        puts $out [format "%-12s %-6s %-6s %10s" $clock $corner $check none]
        incr failed
        continue
      }
      set slack    [get_property [lindex $paths 0] slack]
      set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
      if {$slack < 0} {
        incr failed
      }
      puts $out [format "%-12s %-6s %-6s %10.1f  %s" $clock $corner $check $slack $endpoint]
    }
  }
}
puts $out "flat timing: [expr {$failed ? {FAIL} : {PASS}}] ($failed negative or without paths)"
close $out
if {$failed} {
  exit 1
}
