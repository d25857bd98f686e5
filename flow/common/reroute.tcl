# ------------------------------------------------------------------
# reroute.tcl : Detailed route again from the guides
# ------------------------------------------------------------------

# An edit on a routed database takes up every signal wire and routes the
# whole design again in detail from the global route's guides, as the
# route stage does. Routed over the old wires, run top-r10's repeater
# stage found 449 violations in the router's first pass, 407 of them M1
# and M2 spacing at untouched nets, came down only to 408 in two passes of
# 17 minutes each, and then stopped with DRT-1231 at a flop pin; run
# top-r8's routed clock trim went the same way.
#
# A detailed route can still stop with DRT-1231 (a pin without an access
# point) on a net that the edit did not touch. The wires of each such
# pin's net are taken up as well, and the route is run again, at most
# retries times; one more stop fails the stage. The error's text reaches
# only the log, so the route's messages are also written to a file of
# their own and read from there. The route must end clean.
proc reroute_from_guides {stage retries} {
  set block [ord::get_db_block]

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

  set route_log $::env(REPORTS_DIR)/${stage}_route.log
  set drc_report $::env(REPORTS_DIR)/${stage}_drc.rpt
  for {set attempt 0} {1} {incr attempt} {
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1 \
      -drc_report_iter_step 5 {*}$arguments} message]
    utl::teeFileEnd
    if {!$failed} {
      break
    }
    set channel [open $route_log]
    set text [read $channel]
    close $channel
    if {$attempt >= $retries || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      error "reroute.tcl: detailed route stopped ($message)"
    }

    # The message may escape the brackets of a flattened name, the database not
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "reroute.tcl: no instance for the pin $pin_name in: $message"
    }
    set pin_iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set net [expr {$pin_iterm eq "NULL" ? "NULL" : [$pin_iterm getNet]}]
    if {$net eq "NULL"} {
      error "reroute.tcl: no net on the pin $pin_name in: $message"
    }
    utl::warn FLW 785 "detailed route stopped at $pin_name, the wires of [$net getName] taken up, route run again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${stage}_$attempt.rpt
  }

  # The report lists each violation
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  if {$violations} {
    error "reroute.tcl: detailed route ends with $violations violations"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antennas.log
}
