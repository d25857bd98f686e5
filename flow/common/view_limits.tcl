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
# Every input pin of a view therefore carries view_input_slew_ps as its
# max_transition. 80 ps is about twice the slew at which the partition's
# own sign-off drives its inputs; at SS the HB4xp67 hold cell's delay
# grows about 0.3 ps per ps of input slew, so the first cell stays within
# about 12 ps of what that sign-off timed.
set view_input_slew_ps 80

# Adds the limit after each input pin's direction in a Liberty file
# written with a time unit of 1 ps, and returns the number of pins.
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
  set count [regsub -all {(\n(\s*)direction\s*:\s*input\s*;)} $text "\\1\n\\2max_transition : $limit;" text]
  if {$count == 0} {
    error "view_limits.tcl: no input pin in $lib"
  }
  set channel [open $lib w]
  puts -nonewline $channel $text
  close $channel
  return $count
}
