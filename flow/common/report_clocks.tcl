# ------------------------------------------------------------------
# report_clocks.tcl : Clock insertion and skew at every sink
# ------------------------------------------------------------------

# One corner a session, so that every arrival belongs to that corner.
# REPORT_CLOCK_LIMITS holds {clock insertion_ps skew_ps} triples, and
# REPORT_PORT_LIMITS {clock port_pattern insertion_ps} triples for the
# registers that capture from those ports. Arrivals are measured without
# the OCV derates, from the clock's pin: the earliest arrival at the cells
# on the clock port's net, as the top's reports take a partition pin. The
# constraints drive every input port through a BUFx4, and that model
# driver's delay (about 28 ps for core_clk at SS) stands for the top's
# last trunk stage, which the top's own report counts up to the pin; run
# lane-r4's report counted it twice. The model driver's slower slew into
# the tree stays in.
set corner $::env(REPORT_CORNER)
switch $corner {
  slow    { set libs $::env(WC_NLDM_LIB_FILES) }
  typical { set libs $::env(TC_NLDM_LIB_FILES) }
  fast    { set libs $::env(BC_NLDM_LIB_FILES) }
  default { error "report_clocks.tcl: REPORT_CORNER must be slow, typical or fast, not $corner" }
}
foreach lib [concat $libs $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
read_spef $::env(REPORT_SPEF)

# A SPEF of another design or an older database reads with warnings only,
# so its design name and coverage are checked.
set spef [open $::env(REPORT_SPEF)]
set spef_design ""
while {$spef_design eq "" && [gets $spef line] >= 0} {
  regexp {^\*DESIGN\s+"?([^"\s]+)} $line -> spef_design
}
close $spef
if {$spef_design ne [[ord::get_db_block] getName]} {
  error "report_clocks.tcl: $::env(REPORT_SPEF) is a SPEF of '$spef_design', not of [[ord::get_db_block] getName]"
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "report_clocks.tcl: no parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
# OpenROAD's SPEF reader cannot match an instance whose name holds a
# slash (clock gates cloned by the tree), so up to 0.1% of the nets may
# go without parasitics. They are listed.
if {[llength $unannotated] > 0.001 * [llength [[ord::get_db_block] getNets]]} {
  error "report_clocks.tcl: [llength $unannotated] connected drivers without parasitics, first [lrange $unannotated 0 4]"
}
if {[llength $unannotated]} {
  puts "report_clocks.tcl: [llength $unannotated] connected drivers without parasitics: $unannotated"
}
unset_timing_derate

set block    [ord::get_db_block]
set failures 0

# Clock input pins of registers, clock gates and macros
proc clock_sinks {clock} {
  set sinks [get_pins -quiet -of_objects [all_registers -clock $clock -cells] -filter "is_clock==1"]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      set clocks [get_property $pin clocks]
      if {[lsearch -exact [get_name $clocks] $clock] >= 0} {
        lappend sinks $pin
      }
    }
  }
  set unique {}
  foreach pin $sinks {
    dict set unique [get_full_name $pin] $pin
  }
  return [dict values $unique]
}

# Arrival at a clock's pin: the earliest arrival at the cells on the net
# of its port, which must exist
proc pin_arrival {clock} {
  set port [get_ports -quiet $clock]
  set net  [get_nets -quiet $clock]
  if {![llength $port] || ![llength $net]} {
    error "report_clocks.tcl: no port or net named $clock"
  }
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "report_clocks.tcl: no clock arrival behind the $clock port"
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

proc sink_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  if {$rise eq "" || $rise eq "INF" || $rise eq "-INF"} {
    return ""
  }
  return $rise
}

set output [open $::env(REPORT_DIR)/clocks_$corner.rpt w]
puts $output [format "%-10s %-8s %7s %9s %9s %9s %7s  %s" clock corner sinks min_ps max_ps limit_ps skew_ps latest]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

foreach {clock insertion_limit skew_limit} $::env(REPORT_CLOCK_LIMITS) {
  set sinks [clock_sinks $clock]
  if {![llength $sinks]} {
    puts "FAIL $clock: no sink found"
    incr failures
    continue
  }
  set pin_time [pin_arrival $clock]
  puts $output [format "%-10s %-8s %7s %9.1f  the pin, from the clock edge at the port" $clock $corner pin $pin_time]
  set arrivals {}
  foreach pin $sinks {
    set arrival [sink_arrival $pin]
    if {$arrival eq ""} {
      puts "FAIL $clock: no clock arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    lappend arrivals [list [expr {$arrival - $pin_time}] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest first_name
  lassign [lindex $arrivals end] latest last_name
  set skew [expr {$latest - $earliest}]
  puts $output [format "%-10s %-8s %7d %9.1f %9.1f %9.1f %7.1f  %s" $clock $corner [llength $arrivals] \
    $earliest $latest $insertion_limit $skew $last_name]
  puts [format "%s %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps, earliest %s, latest %s" \
    $clock $corner [llength $arrivals] $earliest $latest $skew $first_name $last_name]
  if {$latest > $insertion_limit} {
    puts "FAIL $clock $corner: insertion $latest ps above $insertion_limit ps at $last_name"
    incr failures
  }
  if {$skew > $skew_limit} {
    puts "FAIL $clock $corner: skew $skew ps above $skew_limit ps"
    incr failures
  }

  # Macro clock pins on their own, since they hang on the register tree
  foreach item $arrivals {
    lassign $item arrival name
    set inst [$block findInst [file dirname $name]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      puts [format "  macro %-40s %7.1f ps" $name $arrival]
      puts $output [format "  macro %-40s %7.1f" $name $arrival]
    }
  }
}

# ------------------------------------------------------------------
# Port capture registers
# ------------------------------------------------------------------

foreach {clock pattern insertion_limit} $::env(REPORT_PORT_LIMITS) {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    puts "FAIL $pattern: no port"
    incr failures
    continue
  }
  set capture {}
  foreach pin [get_pins -quiet [get_fanout -from $ports -endpoints_only -flat]] {
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
      lappend capture $clock_pin
    }
  }
  set capture [lsort -unique [lmap pin $capture {get_full_name $pin}]]
  if {![llength $capture]} {
    puts "FAIL $pattern: no capture register"
    incr failures
    continue
  }
  set pin_time [pin_arrival $clock]
  set latest 0
  set latest_name ""
  foreach name $capture {
    set arrival [sink_arrival [get_pins $name]]
    if {$arrival ne ""} {
      set arrival [expr {$arrival - $pin_time}]
    }
    if {$arrival eq ""} {
      puts "FAIL $pattern: no clock arrival at $name"
      incr failures
      continue
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_name $name
    }
  }
  puts $output [format "%-10s %-8s %7d %9s %9.1f %9.1f %7s  %s (%s)" $clock $corner [llength $capture] "" \
    $latest $insertion_limit "" $latest_name $pattern]
  puts [format "%s %s: %d registers capture from %s, latest clock %.1f ps at %s" \
    $clock $corner [llength $capture] $pattern $latest $latest_name]
  if {$latest > $insertion_limit} {
    puts "FAIL $pattern $corner: capture clock $latest ps above $insertion_limit ps at $latest_name"
    incr failures
  }
}
close $output

if {$failures} {
  puts "report_clocks $corner: $failures failures"
  exit 1
}
puts "report_clocks $corner: pass"
