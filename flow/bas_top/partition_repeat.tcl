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
source $::env(FLOW_COMMON)/reroute.tcl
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

reroute_from_guides 5_4_repeat $::env(REPEAT_ROUTE_RETRIES)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "partition_repeat.tcl: unrouted nets after the repeaters' route"
}
utl::info FLW 786 "$added repeaters added and routed"
orfs_write_db $::env(REPEAT_OUT)
