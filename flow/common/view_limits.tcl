# ------------------------------------------------------------------
# view_limits.tcl : Input slew limit of a level's timing view
# ------------------------------------------------------------------

# write_timing_model gives each input pin scalar setup and hold arcs,
# taken at the port's own slew, and no slew limit. The level that reads
# the view then times a pin at any slew with the same arcs, and neither
# its repair nor its slew check sees the pin. In run top-r6 the top
# delivered 511 ps of slew at SS to a partition's scan_in[1] over a long
# wire; the partition's first cell (an HB4xp67 hold cell) then took
# 259 ps where its own sign-off, at the 41 ps that a BUFx4 into 10 fF
# gives, read 111 ps, and flat timing missed setup by 52.2 ps. Thirteen
# partition inputs were above the specification's 320 ps, up to 1.5 ns
# on scan_mode, and the top's sign-off passed.
#
# Every data input pin of a view therefore carries view_input_slew_ps as
# its max_transition. 80 ps is about twice the slew at which the
# partition's own sign-off drives its inputs; at SS the HB4xp67 hold
# cell's delay grows about 0.3 ps per ps of input slew, so the first cell
# stays within about 12 ps of what that sign-off timed.
#
# Clock pins (clock : true) are left out. Their arcs are the view's
# clock tree path, and the reason above (the first data cell) does not
# hold for them; the tree builder and sign-off hold the top's clock slew.
# Run top-r8, built without the limit on the clock pins, came out of the
# tree and global route as run top-r7 did with it.
set view_input_slew_ps 80

# Adds the limit after each data input pin's direction in a Liberty file
# written with a time unit of 1 ps, and returns the number of pins. A pin
# whose attributes ahead of its first group hold "clock : true" is
# skipped; every such pin must be found so, or the procedure fails.
proc view_input_slew {lib limit} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "view_limits.tcl: $lib does not have a time unit of 1 ps"
  }
  if {[regexp {max_transition} $text]} {
    error "view_limits.tcl: $lib already holds a max_transition"
  }
  set lines [split $text "\n"]
  set out {}
  set count 0
  set clocks 0
  set n [llength $lines]
  for {set i 0} {$i < $n} {incr i} {
    set line [lindex $lines $i]
    lappend out $line
    if {![regexp {^(\s*)direction\s*:\s*input\s*;\s*$} $line -> indent]} {
      continue
    }
    # The pin's own attributes run up to its first group or its end
    set clock 0
    for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
      set next [lindex $lines $j]
      if {[string match "*\{*" $next] || [string match "*\}*" $next]} {
        break
      }
      if {[regexp {^\s*clock\s*:\s*true\s*;\s*$} $next]} {
        set clock 1
      }
    }
    if {$clock} {
      incr clocks
      continue
    }
    lappend out "${indent}max_transition : $limit;"
    incr count
  }
  if {$count == 0} {
    error "view_limits.tcl: no data input pin in $lib"
  }
  set declared [regexp -all -line {^\s*clock\s*:\s*true\s*;\s*$} $text]
  if {$clocks != $declared} {
    error "view_limits.tcl: $lib declares $declared clock pins, and $clocks were found after an input's direction"
  }
  set channel [open $lib w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  return $count
}
