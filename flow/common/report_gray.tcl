# ------------------------------------------------------------------
# report_gray.tcl : Delay and spread of each Gray pointer bus
# ------------------------------------------------------------------

# One corner a session. REPORT_GRAY_BUSES holds {name first_stage_pattern}
# pairs, each pattern naming the first synchronizer flops of one bus. The
# delay of a bit runs from its launch flop's clock pin to the first flop's
# D pin. Its arrival is that delay plus the launch clock latency, less the
# capture clock latency, and the spread is the range of arrivals over the
# bus, so both trees count. Both clocks start at their own port edge.
set corner $::env(REPORT_CORNER)
switch $corner {
  slow    { set libs $::env(WC_NLDM_LIB_FILES) }
  typical { set libs $::env(TC_NLDM_LIB_FILES) }
  fast    { set libs $::env(BC_NLDM_LIB_FILES) }
  default { error "report_gray.tcl: REPORT_CORNER must be slow, typical or fast, not $corner" }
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
  error "report_gray.tcl: $::env(REPORT_SPEF) is a SPEF of '$spef_design', not of [[ord::get_db_block] getName]"
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "report_gray.tcl: no parasitic annotation report"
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
  error "report_gray.tcl: [llength $unannotated] connected drivers without parasitics, first [lrange $unannotated 0 4]"
}
if {[llength $unannotated]} {
  puts "report_gray.tcl: [llength $unannotated] connected drivers without parasitics: $unannotated"
}
unset_timing_derate

set delay_limit  $::env(REPORT_GRAY_DELAY)
set spread_limit $::env(REPORT_GRAY_SPREAD)
set failures 0

# Latest data edge at a pin, or the rising clock edge at a clock pin
proc pin_arrival {pin {properties {arrival_max_rise arrival_max_fall}}} {
  set worst ""
  foreach property $properties {
    set value [get_property $pin $property]
    if {$value ne "" && $value ne "INF" && $value ne "-INF" && ($worst eq "" || $value > $worst)} {
      set worst $value
    }
  }
  return $worst
}

set output [open $::env(REPORT_DIR)/gray_$corner.rpt w]
puts $output [format "%-16s %-8s %4s %10s %10s %10s %10s" bus corner bits max_delay_ps limit_ps spread_ps limit_ps]

foreach {bus pattern} $::env(REPORT_GRAY_BUSES) {
  set firsts [get_cells -quiet -hierarchical $pattern]
  if {![llength $firsts]} {
    puts "FAIL $bus: no first stage matches $pattern"
    incr failures
    continue
  }
  set delays   {}
  set arrivals {}
  foreach first $firsts {
    set name      [get_full_name $first]
    set d_pin     [get_pins -quiet $name/D]
    set clock_pin [get_pins -quiet $name/CLK]
    set sources   {}
    foreach cell [get_cells -quiet [get_fanin -to $d_pin -only_cells -flat]] {
      if {[get_full_name $cell] ne $name} {
        lappend sources {*}[get_pins -quiet -of_objects $cell -filter "is_clock==1"]
      }
    }
    if {[llength $d_pin] != 1 || [llength $clock_pin] != 1 || [llength $sources] != 1} {
      puts "FAIL $bus: $name has [llength $sources] launch flops, expected one"
      incr failures
      continue
    }
    set launch   [pin_arrival $sources arrival_max_rise]
    set arrival  [pin_arrival $d_pin]
    set capture  [pin_arrival $clock_pin arrival_max_rise]
    if {$launch eq "" || $arrival eq "" || $capture eq ""} {
      puts "FAIL $bus: no timing at [get_full_name $first]"
      incr failures
      continue
    }
    set delay [expr {$arrival - $launch}]
    lappend delays $delay
    lappend arrivals [expr {$arrival - $capture}]
    puts [format "  %-44s from %-36s delay %6.1f ps, at the flop %7.1f ps" $name \
      [get_full_name [get_cells -of_objects $sources]] $delay [expr {$arrival - $capture}]]
  }
  if {![llength $delays]} {
    continue
  }
  set worst  [tcl::mathfunc::max {*}$delays]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts $output [format "%-16s %-8s %4d %10.1f %10.1f %10.1f %10.1f" $bus $corner [llength $delays] \
    $worst $delay_limit $spread $spread_limit]
  puts [format "%s %s: %d bits, delay at most %.1f ps, spread %.1f ps" $bus $corner [llength $delays] $worst $spread]
  if {$worst > $delay_limit} {
    puts "FAIL $bus $corner: delay $worst ps above $delay_limit ps"
    incr failures
  }
  if {$spread > $spread_limit} {
    puts "FAIL $bus $corner: spread $spread ps above $spread_limit ps"
    incr failures
  }
}
close $output

if {$failures} {
  puts "report_gray $corner: $failures failures"
  exit 1
}
puts "report_gray $corner: pass"
