# ------------------------------------------------------------------
# partition_repeat.tcl : Repeaters ahead of slow partition inputs
# ------------------------------------------------------------------

# The partition's views put an 80 ps slew limit on each data input
# (flow/common/view_limits.tcl). Placement and global route repair to 20%
# under it on estimated wires, but a long routed wire with coupling on
# both sides can come out slower: in run top-r9 u_lane7/dsk_align took
# 82.2 ps at SS, read by sign-off, from a BUFx10 (already SLVT after the
# Vt swap ECO) over about 70 um of wire whose extracted capacitance was
# 14.9 fF, 12.9 fF of it coupling to two neighbours. No Vt swap can mend
# that, so this stage adds a cell.
#
# The routed database is timed with its extracted parasitics at every
# corner. Each data input of a partition (master REPEAT_PARTITION; the
# SRAM macros' pins keep the limits of their own views) whose slew
# exceeds REPEAT_SLEW ps gets a repeater (REPEAT_BUFFER) that drives it
# alone, placed REPEAT_SHARE of the way from the net's driver to the
# pin, so that the long part of the
# wire stays on the strong driver (its own limit is sign-off's 320 ps)
# and the pin sees a short wire. The repeaters are legalized with every
# other cell held, the changed nets get an incremental global route, the
# whole design is routed again in detail from its guides, and the fill is
# put back. The Vt swap ECO runs after this stage, on its wires.
# REPEAT_ODB, REPEAT_SPEF and
# REPEAT_OUT name the routed database, its extracted SPEF and the result.
# With no pin over REPEAT_SLEW the database is written unchanged.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(REPEAT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(REPEAT_SPEF)
}

set block  [ord::get_db_block]
set db     [ord::get_db]
set master [$db findMaster $::env(REPEAT_BUFFER)]
if {$master eq "NULL"} {
  error "partition_repeat.tcl: no master $::env(REPEAT_BUFFER)"
}
set limit $::env(REPEAT_SLEW)
set share $::env(REPEAT_SHARE)

# Partition data inputs over the limit, the latest slew over the corners
set plan {}
set checked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(REPEAT_PARTITION)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "partition_repeat.tcl: the timer has no pin $name"
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
      error "partition_repeat.tcl: no slew at $name"
    }
    incr checked
    if {$slew > $limit} {
      lappend plan [list $iterm $name $slew]
    }
  }
}
utl::info FLW 781 [format "%d partition data inputs read, %d over %.1f ps" $checked [llength $plan] $limit]
foreach entry $plan {
  lassign $entry iterm name slew
  utl::info FLW 782 [format "  %s: %.1f ps, net %s" $name $slew [[$iterm getNet] getName]]
}

# The script is OpenROAD's main script, where return is an error
if {![llength $plan]} {
  orfs_write_db $::env(REPEAT_OUT)
  exit 0
}

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------

# Fill comes out, and every cell but the repeaters is held in place
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

global_route -start_incremental

set changed {}
set added 0
foreach entry $plan {
  lassign $entry iterm name slew
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    error "partition_repeat.tcl: the net [$net getName] of $name has no cell driver"
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [$iterm getAvgXY] found x1 y1
  set x [expr {round($x0 + $share * ($x1 - $x0))}]
  set y [expr {round($y0 + $share * ($y1 - $y0))}]
  set inst_name partrpt_$added
  set inst [odb::dbInst_create $block $master $inst_name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${inst_name}_out]
  $output setSigType SIGNAL
  $iterm disconnect
  $iterm connect $output
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  lappend changed $net $output
  utl::info FLW 783 [format "  %s (%s) at (%.2f, %.2f) um before legalization, %s driven by %s" \
    $inst_name [$master getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $name \
    [[$driver getInst] getName]]
  incr added
}

# One free site either side of each repeater, so that its neighbours keep
# their pin access (run top-r7's trim stopped with DRT-1231 on a flop's
# pin after its buffers were packed among flops)
global_connect
set_placement_padding -instances [get_cells partrpt_*] -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  if {[string match partrpt_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    utl::info FLW 784 [format "  %s legalized at (%.2f, %.2f) um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}

foreach net [lsort -unique $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repeat.rpt

# Every signal wire is taken up and the detailed route starts again from
# the global route's guides, as the route stage's does. Routed over the
# old wires, this stage's first try (run top-r10) found 449 violations in
# the router's first pass, 407 of them M1 and M2 spacing at untouched
# nets, came down only to 408 in two passes of 17 minutes each, and then
# stopped with DRT-1231 at a flop pin; run top-r8's routed clock trim
# went the same way.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 787 "wires of $destroyed nets taken up, routed again from their guides"

# The flow's own detailed route arguments
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# A detailed route on a routed database can stop with DRT-1231 (a pin
# without an access point) on a net that the edit did not touch. The
# wires of each such pin's net are taken up as well, and the route is run
# again, at most REPEAT_ROUTE_RETRIES times; one more stop fails the stage.
# The error's text reaches only the log, so the route's messages are also
# written to a file of their own and read from there.
set retries $::env(REPEAT_ROUTE_RETRIES)
set route_log $::env(REPORTS_DIR)/5_4_repeat_route.log
for {set attempt 0} {1} {incr attempt} {
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repeat_drc.rpt -verbose 1 \
    -drc_report_iter_step 5 {*}$arguments} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  if {$attempt >= $retries || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    error "partition_repeat.tcl: detailed route stopped ($message)"
  }
  # The message may escape the brackets of a flattened name, the database not
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "partition_repeat.tcl: no instance for the pin $pin_name in: $message"
  }
  set pin_iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set net [expr {$pin_iterm eq "NULL" ? "NULL" : [$pin_iterm getNet]}]
  if {$net eq "NULL"} {
    error "partition_repeat.tcl: no net on the pin $pin_name in: $message"
  }
  utl::warn FLW 785 "detailed route stopped at $pin_name, the wires of [$net getName] taken up, route run again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repeat_$attempt.rpt
}

# The route must end clean: the report lists each violation
set channel [open $::env(REPORTS_DIR)/5_4_repeat_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$violations} {
  error "partition_repeat.tcl: detailed route ends with $violations violations"
}

check_antennas -report_file $::env(REPORTS_DIR)/5_4_repeat_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "partition_repeat.tcl: unrouted nets after the repeaters' route"
}
utl::info FLW 786 "$added repeaters added and routed"
orfs_write_db $::env(REPEAT_OUT)
