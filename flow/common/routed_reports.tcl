# ------------------------------------------------------------------
# routed_reports.tcl : Routed clock and Gray bus reports
# ------------------------------------------------------------------

# Run in sta, one corner a session. ROUTED_LEVEL lane reads the partition
# alone; top links the top netlist with the partition netlist and reads
# the partition's SPEF once for each instance, as flat timing does.
# Arrivals are taken without the OCV derates, from the clock edge at the
# port of the level read. Read alone, the partition's trees are given from
# its pins, the earliest arrival behind each clock port, so that the
# BUFx4 with which its constraints drive every input, a stand-in for the
# top's last trunk stage, does not count in the partition's share.
set level  $::env(ROUTED_LEVEL)
set corner $::env(ROUTED_CORNER)
set out    $::env(ROUTED_DIR)
set nldm   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

switch $corner {
  slow    { set process SS }
  typical { set process TT }
  fast    { set process FF }
  default { error "routed_reports.tcl: ROUTED_CORNER must be slow, typical or fast, not $corner" }
}
if {$level ni {lane top}} {
  error "routed_reports.tcl: ROUTED_LEVEL must be lane or top, not $level"
}

lassign $::env(ROUTED_CORE_LIMITS) core_insertion_limit core_skew_limit
lassign $::env(ROUTED_LANE_LIMITS) lane_insertion_limit lane_skew_limit
lassign $::env(ROUTED_GRAY_LIMITS) gray_delay_limit gray_spread_limit
set rx_limit $::env(ROUTED_RX_LIMIT)

# Every input must exist, so that a level not yet built stops here by name
set inputs [list $::env(ROUTED_LANE_NETLIST) $::env(ROUTED_LANE_SPEF) $::env(ROUTED_SDC)]
if {$level eq "top"} {
  lappend inputs $::env(ROUTED_TOP_NETLIST) $::env(ROUTED_TOP_SPEF)
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    error "routed_reports.tcl: $file is missing or empty"
  }
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

foreach name {AO_*_%s_nldm_211120.lib.gz INVBUF_*_%s_nldm_220122.lib.gz OA_*_%s_nldm_211120.lib.gz
              SIMPLE_*_%s_nldm_211120.lib.gz SEQ_*_%s_nldm_220123.lib} {
  foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_[format [string map [list * $vt] $name] $process]
  }
}

# The SRAM macros have a typical view only, so every corner carries it.
foreach macro {fakeregfile_64x64 fakeram7_256x256 fakeram_256x128} {
  read_liberty $nldm/$macro.lib
}

# ------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------

read_verilog $::env(ROUTED_LANE_NETLIST)
if {$level eq "top"} {
  read_verilog $::env(ROUTED_TOP_NETLIST)
  link_design bas_top

  # A partition missing from the lane netlist links as an empty black box
  set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == bas_lane" u_lane*] {get_full_name $cell}]]
  if {[llength $partitions] != 8} {
    error "routed_reports.tcl: [llength $partitions] partitions linked, 8 expected"
  }
  foreach partition $partitions {
    if {![llength [get_cells -quiet $partition/*]]} {
      error "routed_reports.tcl: $partition has no cells, its netlist is missing"
    }
  }
} else {
  link_design bas_lane
}

# A SPEF of another design leaves most nets unannotated with warnings
# only, so its design name is checked first.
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

set spefs [list $::env(ROUTED_LANE_SPEF) bas_lane]
if {$level eq "top"} {
  lappend spefs $::env(ROUTED_TOP_SPEF) bas_top
}
foreach {file design} $spefs {
  set found [spef_design $file]
  if {$found ne $design} {
    error "routed_reports.tcl: $file is a SPEF of '$found', $design expected"
  }
}

# Without -name every read replaces the parasitics read before, so the
# partitions go into the set that the top's read made.
if {$level eq "top"} {
  read_spef -name default $::env(ROUTED_TOP_SPEF)
  foreach partition $partitions {
    read_spef -name default -path $partition $::env(ROUTED_LANE_SPEF)
  }
} else {
  read_spef $::env(ROUTED_LANE_SPEF)
}

# Every connected driver must be annotated. Unused ports and the tree's
# dummy loads drive no net, so they are left out. The command is built
# here because with_output_to_variable hides an error in its own scope.
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "routed_reports.tcl: no parasitic annotation report"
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
  error "routed_reports.tcl: [llength $unannotated] connected drivers without parasitics, first [lrange $unannotated 0 4]"
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $::env(ROUTED_SDC)
# bas_top.sdc sets a global partitions list of instance objects
if {$level eq "top"} {
  set partitions [lsort [lmap cell [get_cells -filter "ref_name == bas_lane" u_lane*] {get_full_name $cell}]]
}
unset_timing_derate

# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

set failures {}

proc rise_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "routed_reports.tcl: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Latest data edge at a pin
proc data_arrival {pin} {
  set worst ""
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value ne "INF" && $value ne "-INF" && ($worst eq "" || $value > $worst)} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    error "routed_reports.tcl: no data arrival at [get_full_name $pin]"
  }
  return $worst
}

# {count earliest latest latest_name} of {arrival name} pairs
proc spread_of {arrivals} {
  set arrivals [lsort -real -index 0 $arrivals]
  return [list [llength $arrivals] [lindex $arrivals 0 0] [lindex $arrivals end 0] [lindex $arrivals end 1]]
}

# Clock arrival at a partition pin. The partition's clocks start at its
# own ports with no source latency. A hierarchical pin of the top has no
# arrival of its own, so the earliest clock arrival at the cells behind
# it stands for it, which leaves out the few microns of wire from the pin
# to them.
proc pin_arrival {partition port} {
  set net [expr {$partition eq "" ? $port : "$partition/$port"}]
  if {![llength [get_nets -quiet $net]]} {
    error "routed_reports.tcl: no net $net"
  }
  set loads [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
  if {![llength $loads]} {
    error "routed_reports.tcl: nothing behind $partition/$port"
  }
  return [tcl::mathfunc::min {*}[lmap pin $loads {rise_arrival $pin}]]
}

# Clock pins of the registers and macros of a clock, by partition. Clock
# gates are not registers here and are left out.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_clock == 1"] {
    set names [lmap item [get_property $pin clocks] {get_name $item}]
    if {![llength $names]} {
      error "routed_reports.tcl: no clock reaches [get_full_name $pin]"
    }
    if {$clock ni $names} {
      continue
    }
    set name  [get_full_name $pin]
    set owner top
    regexp {^(u_lane[0-7])/} $name -> owner
    dict lappend sinks $owner [list [rise_arrival $pin] $name]
  }
  if {![dict size $sinks]} {
    error "routed_reports.tcl: $clock reaches no register"
  }
  return $sinks
}

proc check {condition message} {
  upvar #0 failures failures
  if {!$condition} {
    lappend failures $message
  }
}

# One row of a clock table, checked against its limits where given
proc clock_row {channel clock group items {limits {}} {source ""}} {
  upvar #0 corner corner
  if {![llength $items]} {
    error "routed_reports.tcl: $clock has no sink in the group '[string trim $group]'"
  }
  lassign [spread_of $items] count earliest latest latest_name
  lassign $limits insertion_limit skew_limit
  set skew [expr {$latest - $earliest}]
  puts $channel [format "  %-17s %6d %8.1f %8.1f %7.1f %6s %5s  %s" $group $count $earliest $latest $skew \
    $insertion_limit $skew_limit $latest_name]
  if {$insertion_limit ni {"" -}} {
    check [expr {$latest <= $insertion_limit}] [format "%s %s %s: insertion %.1f ps above %s's %s ps at %s" \
      $clock [string trim $group] $corner $latest $source $insertion_limit $latest_name]
  }
  if {$skew_limit ni {"" -}} {
    check [expr {$skew <= $skew_limit}] [format "%s %s %s: skew %.1f ps above %s's %s ps" \
      $clock [string trim $group] $corner $skew $source $skew_limit]
  }
}

proc clock_header {channel} {
  puts $channel [format "  %-17s %6s %8s %8s %7s %6s %5s  %s" group sinks min max skew limit skew latest]
}

# Registers that capture the PHY word, with their clock from the pin
proc rx_capture {ports pin} {
  set capture {}
  foreach endpoint [get_pins -quiet [get_fanout -from [get_ports $ports] -endpoints_only -flat]] {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_clock == 1"] {
      dict set capture [get_full_name $clock_pin] [expr {[rise_arrival $clock_pin] - $pin}]
    }
  }
  if {![dict size $capture]} {
    error "routed_reports.tcl: $ports reach no register"
  }
  return [lmap {name arrival} $capture {list $arrival $name}]
}

if {$level eq "top"} {
  set lanes {0 1 2 3 4 5 6 7}
} else {
  set lanes {{}}
}

set clocks [open $out/clocks_$corner.rpt w]
set gray   [open $out/gray_$corner.rpt w]

# ------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------

set sinks [clock_sinks core_clk]

if {$level eq "top"} {
  set srams {}
  set registers {}
  foreach item [dict get $sinks top] {
    if {[string match fakeram* [get_property [get_cells -of_objects [get_pins [lindex $item 1]]] ref_name]]} {
      lappend srams $item
    } else {
      lappend registers $item
    }
  }
  set pin_arrivals {}
  set partition_sinks {}
  set partition_trees {}
  foreach partition $partitions {
    set pin [pin_arrival $partition core_clk]
    lappend pin_arrivals [list $pin $partition]
    foreach item [dict get $sinks $partition] {
      lappend partition_sinks $item
      lappend partition_trees [list [expr {[lindex $item 0] - $pin}] [lindex $item 1]]
    }
  }

  puts $clocks "core_clk at $corner, from the core_clk port (ps)"
  clock_header $clocks
  clock_row $clocks core_clk "top registers" $registers
  clock_row $clocks core_clk "top SRAMs" $srams
  clock_row $clocks core_clk "partition pins" $pin_arrivals
  clock_row $clocks core_clk "partition sinks" $partition_sinks
  clock_row $clocks core_clk "  from own pin" $partition_trees
  clock_row $clocks core_clk "every sink" [concat $registers $srams $partition_sinks] \
    [list $core_insertion_limit $core_skew_limit] "the specification"

  # The core and APB port budgets count from the mean arrival at the top's
  # own registers, SRAMs and partitions left out, as sign-off does.
  set mean [expr {[tcl::mathop::+ {*}[lmap item $registers {lindex $item 0}]] / [llength $registers]}]
  puts $clocks [format "  %-17s %6d %8s %8.1f" "mean, top regs" [llength $registers] "" $mean]
} else {
  set registers {}
  set regfiles {}
  foreach item [dict get $sinks top] {
    if {[string match fakeregfile* [get_property [get_cells -of_objects [get_pins [lindex $item 1]]] ref_name]]} {
      lappend regfiles $item
    } else {
      lappend registers $item
    }
  }
  set pin [pin_arrival "" core_clk]
  foreach group {registers regfiles} {
    set $group [lmap item [set $group] {list [expr {[lindex $item 0] - $pin}] [lindex $item 1]}]
  }
  puts $clocks [format "core_clk at %s, from the partition's core_clk pin, %.1f ps after the port's edge (ps)" $corner $pin]
  clock_header $clocks
  clock_row $clocks core_clk "registers" $registers
  clock_row $clocks core_clk "regfile pins" $regfiles
  clock_row $clocks core_clk "every sink" [concat $registers $regfiles] \
    [list $core_insertion_limit $core_skew_limit] "the plan"
}

# ------------------------------------------------------------------
# Lane clocks
# ------------------------------------------------------------------

# Insertion and skew from the partition pin, the specification's
# reference. The rx_ capture registers have their own bound against the
# PHY window.
puts $clocks ""
puts $clocks "lane clocks at $corner: pin from the port, sinks and rx_ capture from the pin (ps)"
puts $clocks [format "  %-10s %6s %6s %8s %8s %7s %6s %5s %7s %6s  %s" clock pin sinks min max skew limit skew \
  rx_max limit latest]
foreach lane $lanes {
  if {$lane eq ""} {
    set clock     lane_clk
    set partition ""
    set owner     top
    set rx_ports  {rx_data[*] rx_valid}
  } else {
    set clock     lane${lane}_clk
    set partition u_lane$lane
    set owner     $partition
    set rx_ports  "lane${lane}_rx_data[*] lane${lane}_rx_valid"
  }
  set pin   [pin_arrival $partition lane_clk]
  set sinks [clock_sinks $clock]
  if {[dict keys $sinks] ne $owner} {
    error "routed_reports.tcl: $clock reaches [dict keys $sinks], $owner only expected"
  }
  set from_pin [lmap item [dict get $sinks $owner] {list [expr {[lindex $item 0] - $pin}] [lindex $item 1]}]
  lassign [spread_of $from_pin] count earliest latest latest_name
  set skew [expr {$latest - $earliest}]
  set rx_latest [lindex [spread_of [rx_capture $rx_ports $pin]] 2]

  puts $clocks [format "  %-10s %6.1f %6d %8.1f %8.1f %7.1f %6s %5s %7.1f %6s  %s" $clock $pin $count $earliest \
    $latest $skew $lane_insertion_limit $lane_skew_limit $rx_latest $rx_limit [regsub "^$partition/" $latest_name ""]]
  check [expr {$latest <= $lane_insertion_limit}] [format "%s %s: insertion %.1f ps from the pin, above the specification's %s ps" \
    $clock $corner $latest $lane_insertion_limit]
  check [expr {$skew <= $lane_skew_limit}] [format "%s %s: skew %.1f ps above the specification's %s ps" \
    $clock $corner $skew $lane_skew_limit]
  check [expr {$rx_latest <= $rx_limit}] [format "%s %s: rx_ capture clock %.1f ps from the pin, above the plan's %s ps" \
    $clock $corner $rx_latest $rx_limit]
}

# ------------------------------------------------------------------
# APB clock
# ------------------------------------------------------------------

if {$level eq "top"} {
  set sinks [clock_sinks apb_pclk]
  if {[dict keys $sinks] ne "top"} {
    error "routed_reports.tcl: apb_pclk reaches [dict keys $sinks], the top only expected"
  }
  puts $clocks ""
  puts $clocks "apb_pclk at $corner, from the apb_pclk port (ps)"
  clock_header $clocks
  clock_row $clocks apb_pclk "top registers" [dict get $sinks top]
  set items [dict get $sinks top]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
  puts $clocks [format "  %-17s %6d %8s %8.1f" "mean, top regs" [llength $items] "" $mean]
}
close $clocks

# ------------------------------------------------------------------
# Gray pointer buses
# ------------------------------------------------------------------

# The delay of a bit runs from its launch flop's clock pin to the first
# synchronizer flop's D pin. Its arrival at the flop is that delay plus
# the launch clock latency, less the capture clock latency, and the
# spread is the range of arrivals over the bus, so both trees count.
# Tree latencies are given from the partition pins.
puts $gray "Gray pointer buses at $corner (ps); trees from the partition pins"
puts $gray [format "  %-16s %-18s %4s %7s %6s %7s %6s %13s %13s" bus from_to bits delay limit spread limit \
  launch_tree capture_tree]
foreach lane $lanes {
  if {$lane eq ""} {
    set partition ""
    set prefix    ""
    set lane_clock lane_clk
  } else {
    set partition u_lane$lane
    set prefix    $partition/
    set lane_clock lane${lane}_clk
  }
  foreach {bus launch_port capture_port launch_clock capture_clock} \
          [list wr_gray lane_clk core_clk $lane_clock core_clk rd_gray core_clk lane_clk core_clk $lane_clock] {
    set firsts [get_cells -quiet ${prefix}u_eb/u_sync_$bus/first_q*]
    if {![llength $firsts]} {
      error "routed_reports.tcl: no first stage of ${prefix}u_eb $bus"
    }
    set launch_pin  [pin_arrival $partition $launch_port]
    set capture_pin [pin_arrival $partition $capture_port]
    set delays   {}
    set arrivals {}
    set launches {}
    set captures {}
    foreach first $firsts {
      set name      [get_full_name $first]
      set d_pin     [get_pins $name/D]
      set clock_pin [get_pins $name/CLK]
      set sources   {}
      foreach cell [get_cells -quiet [get_fanin -to $d_pin -only_cells -flat]] {
        if {[get_full_name $cell] ne $name} {
          lappend sources {*}[get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
        }
      }
      if {[llength $sources] != 1} {
        error "routed_reports.tcl: $name has [llength $sources] launch flops, one expected"
      }
      if {[get_name [get_property $clock_pin clocks]] ne $capture_clock
          || [get_name [get_property $sources clocks]] ne $launch_clock} {
        error "routed_reports.tcl: $name is not a $launch_clock to $capture_clock crossing"
      }
      set launch  [rise_arrival $sources]
      set capture [rise_arrival $clock_pin]
      set arrival [data_arrival $d_pin]
      lappend delays   [expr {$arrival - $launch}]
      lappend arrivals [expr {$arrival - $capture}]
      lappend launches [expr {$launch - $launch_pin}]
      lappend captures [expr {$capture - $capture_pin}]
    }
    set delay  [tcl::mathfunc::max {*}$delays]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set label  [string trim "$partition $bus"]
    puts $gray [format "  %-16s %-18s %4d %7.1f %6s %7.1f %6s %6.1f-%6.1f %6.1f-%6.1f" $label \
      "$launch_port>$capture_port" [llength $firsts] $delay $gray_delay_limit $spread $gray_spread_limit \
      [tcl::mathfunc::min {*}$launches] [tcl::mathfunc::max {*}$launches] \
      [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures]]
    check [expr {$delay <= $gray_delay_limit}] [format "%s %s: delay %.1f ps above the specification's %s ps" \
      $label $corner $delay $gray_delay_limit]
    check [expr {$spread <= $gray_spread_limit}] [format "%s %s: spread %.1f ps above the specification's %s ps" \
      $label $corner $spread $gray_spread_limit]
  }
}
close $gray

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

foreach message $failures {
  puts "FAIL $message"
}
set summary [open $out/result_$corner.txt w]
puts $summary [expr {[llength $failures] ? "FAIL [llength $failures]" : "PASS"}]
foreach message $failures {
  puts $summary "  $message"
}
close $summary
puts "routed_reports $level $corner: [expr {[llength $failures] ? "[llength $failures] failures" : "pass"}]"
if {[llength $failures]} {
  exit 1
}
